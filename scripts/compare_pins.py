#!/usr/bin/env python3
# Pin comparison of two LEF views

import re
import sys


def read_view(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"pins: can't read {path}: {error}")
        sys.exit(1)
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        print(f"pins: {path} holds {len(macros)} macros, not one")
        sys.exit(1)
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        print(f"pins: {path} gives no size")
        sys.exit(1)

    # Keep each pin's direction, use and port shapes
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        for port in re.findall(r"^\s*PORT\n(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
                elif words:
                    print(f"pins: {path}, pin {pin}: unread line '{line.strip()}'")
                    sys.exit(1)
        if not shapes:
            print(f"pins: {path}, pin {pin} has no shape")
            sys.exit(1)
        pins[pin] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    if not pins:
        print(f"pins: {path} has no pins")
        sys.exit(1)
    return name, (size.group(1), size.group(2)), pins


def main():
    if len(sys.argv) != 3:
        print("usage: compare_pins.py REFERENCE.lef VIEW.lef")
        return 1
    reference_path, view_path = sys.argv[1:]
    reference_name, reference_size, reference = read_view(reference_path)
    view_name, view_size, view = read_view(view_path)
    print(f"pins: {reference_path}: {reference_name}, {len(reference)} pins, {reference_size[0]} x {reference_size[1]} um")
    print(f"pins: {view_path}: {view_name}, {len(view)} pins, {view_size[0]} x {view_size[1]} um")

    # Compare the outline and every pin
    faults = []
    if reference_name != view_name:
        faults.append(f"macro {view_name}, not {reference_name}")
    if reference_size != view_size:
        faults.append(f"size {view_size[0]} x {view_size[1]}, not {reference_size[0]} x {reference_size[1]}")
    for pin in sorted(set(reference) - set(view)):
        faults.append(f"pin {pin} is missing")
    for pin in sorted(set(view) - set(reference)):
        faults.append(f"pin {pin} is new")
    for pin in sorted(set(reference) & set(view)):
        old_direction, old_use, old_shapes = reference[pin]
        new_direction, new_use, new_shapes = view[pin]
        if (old_direction, old_use) != (new_direction, new_use):
            faults.append(f"pin {pin} is {new_direction} {new_use}, not {old_direction} {old_use}")
        if old_shapes != new_shapes:
            moved = [shape for shape in new_shapes if shape not in old_shapes][:2]
            faults.append(f"pin {pin} has {len(new_shapes)} shapes, {len(old_shapes)} before, first differing {moved}")

    shapes = sum(len(entry[2]) for entry in reference.values())
    for fault in faults[:40]:
        print(f"pins: FAIL {fault}")
    if len(faults) > 40:
        print(f"pins: ... {len(faults) - 40} more")
    if faults:
        print(f"pins: FAIL, {len(faults)} differences")
        return 1
    print(f"pins: PASS, {len(reference)} pins and {shapes} shapes equal, outline equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
