#!/usr/bin/env python3
"""Abstract of tse against the floorplan of the specification."""

import re
import sys

# Outline and pins, from the specification, section Floorplan, Pins and layers
WIDTH = 3874.08
HEIGHT = 997.92
EDGES = {
    "north": (r"clk|rst_n|in_valid|in_ping|in_data\[\d+\]", {"Metal2", "Metal4"}, 132),
    "south": (r"ang_(valid|ping|ready|data\[\d+\])|tgt_(valid|last|ready|data\[\d+\])", {"Metal2", "Metal4"}, 134),
    "west": (r"pclk|presetn|paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]|prdata\[\d+\]|pready|pslverr"
             r"|scan_en|scan_mode|scan_in\[\d+\]|scan_out\[\d+\]", {"Metal3", "Metal5"}, 105),
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"TopMetal1"}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"

# Attribute lines that carry no shape
ATTRIBUTES = re.compile(r"(DIRECTION|USE|SHAPE|ANTENNA\w+|CLASS|FOREIGN|ORIGIN|SYMMETRY|SITE)\b")


def parse(path):
    """Macro size, pins with their shapes, and the obstructions."""
    macro = None
    size = None
    pins = {}
    obstructions = []
    state = "top"
    pin = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number}"
        if state == "top":
            if words[0] == "MACRO":
                if macro is not None:
                    raise SystemExit(f"check_lef: {where}: a second macro {words[1]}")
                macro = words[1]
                state = "macro"
            elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                pass
            else:
                raise SystemExit(f"check_lef: {where}: unparsed line '{line}'")
        elif state == "macro":
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": None, "direction": None, "shapes": []}
                state = "pin"
            elif words[0] == "OBS":
                state = "obs"
                layer = None
            elif words[:2] == ["END", macro]:
                state = "top"
            elif ATTRIBUTES.match(words[0]):
                pass
            else:
                raise SystemExit(f"check_lef: {where}: unparsed line '{line}'")
        elif state == "pin":
            if words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "PORT":
                state = "port"
                layer = None
            elif words[:2] == ["END", pin]:
                state = "macro"
            elif ATTRIBUTES.match(words[0]):
                pass
            else:
                raise SystemExit(f"check_lef: {where}: unparsed line '{line}'")
        elif state in ("port", "obs"):
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise SystemExit(f"check_lef: {where}: a shape before its layer")
                box = tuple(float(word) for word in words[1:5])
                if state == "port":
                    pins[pin]["shapes"].append((layer, box))
                else:
                    obstructions.append((layer, box))
            elif words[0] == "END":
                state = "pin" if state == "port" else "macro"
            else:
                raise SystemExit(f"check_lef: {where}: unparsed shape '{line}'")
    if macro is None or size is None:
        raise SystemExit(f"check_lef: {path} has no macro with a size")
    if state != "top":
        raise SystemExit(f"check_lef: {path} ends inside a {state} section")
    return macro, size, pins, obstructions


def on_edge(edge, box):
    x1, y1, x2, y2 = box
    inside = x1 >= 0 and y1 >= 0 and x2 <= WIDTH and y2 <= HEIGHT
    touches = {"north": y2 == HEIGHT, "south": y1 == 0, "west": x1 == 0}[edge]
    return inside and touches


def main():
    if len(sys.argv) != 2:
        print("usage: check_lef.py ABSTRACT.lef")
        return 2
    path = sys.argv[1]
    macro, size, pins, obstructions = parse(path)
    print(f"check_lef: {path}: macro {macro}, {len(pins)} pins, {len(obstructions)} obstruction shapes")
    faults = []

    # Outline
    if macro != "tse":
        faults.append(f"macro {macro}, expected tse")
    if size != (WIDTH, HEIGHT):
        faults.append(f"size {size[0]} x {size[1]}, expected {WIDTH} x {HEIGHT}")

    # Signal pins on their edge and layers
    counts = {edge: 0 for edge in EDGES}
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        edges = [edge for edge, (pattern, _, _) in EDGES.items() if re.fullmatch(pattern, name)]
        if len(edges) != 1:
            faults.append(f"pin {name} belongs to no edge")
            continue
        edge = edges[0]
        counts[edge] += 1
        layers = EDGES[edge][1]
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
        for layer, box in pin["shapes"]:
            if layer not in layers:
                faults.append(f"pin {name} on {layer}, expected {' or '.join(sorted(layers))}")
            if not on_edge(edge, box):
                faults.append(f"pin {name} at {box} is off the {edge} edge")
    for edge, (_, _, expected) in EDGES.items():
        print(f"check_lef: {counts[edge]} pins on the {edge} edge, {expected} expected")
        if counts[edge] != expected:
            faults.append(f"{counts[edge]} pins on the {edge} edge, expected {expected}")

    # Supply pins on TopMetal1
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            faults.append(f"supply pin {name} has use {pin['use']}, expected {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if not pin["shapes"] or not layers <= SUPPLY_LAYERS:
            faults.append(f"supply pin {name} on {sorted(layers)}, expected {sorted(SUPPLY_LAYERS)}")
        print(f"check_lef: supply pin {name}, {len(pin['shapes'])} shapes on {', '.join(sorted(layers))}")

    # Obstructions below the chip's layer
    for layer in OBSTRUCTED:
        boxes = [box for name, box in obstructions if name == layer]
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)
        print(f"check_lef: {layer} obstructed by {len(boxes)} shapes, {100.0 * area / (WIDTH * HEIGHT):.1f}% of the die")
        if not boxes:
            faults.append(f"no obstruction on {layer}")

    # Nothing on the chip's layer
    chip_shapes = [("obstruction", box) for layer, box in obstructions if layer == CHIP_LAYER]
    chip_shapes += [(f"pin {name}", box) for name, pin in pins.items() for layer, box in pin["shapes"] if layer == CHIP_LAYER]
    for owner, box in chip_shapes[:5]:
        faults.append(f"{owner} on {CHIP_LAYER} at {box}, which the chip owns")
    if len(chip_shapes) > 5:
        faults.append(f"and {len(chip_shapes) - 5} more shapes on {CHIP_LAYER}")
    unknown = {layer for layer, _ in obstructions} - set(OBSTRUCTED) - {CHIP_LAYER}
    for layer in sorted(unknown):
        faults.append(f"obstruction on unexpected layer {layer}")

    if faults:
        for fault in faults:
            print(f"check_lef: FAIL {fault}")
        return 1
    print("check_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
