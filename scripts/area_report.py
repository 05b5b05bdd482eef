#!/usr/bin/env python3
"""Where the area of a synthesized tse netlist is.

Reads a flat gate netlist and the slow Liberty of the cells, and writes three
tables: cell area by cell class, registers by unit with the hold
multiplexers in front of them, and the largest register groups that hold
their value. A register holds its value when synthesis found an enable for
it (the register's name carries the $_DFFE_ tag of its generic form). Since
the kit has no flip-flop with an enable pin, such a register reads its own
output through the gates in front of its data pin; these gates are its hold
multiplexer. They are found as the cells in the data pin's fan-in, up to
three cells deep, that read the register's own output or lie between such a
cell and the data pin, and that drive nothing else.

With --units, a second netlist of the same sources in which synthesis kept
the modules apart gives the standard cells of each unit, with the FIFOs,
synchronizers and clock gates inside it.

usage: area_report.py NETLIST LIBERTY [--units NETLIST] > report.txt
"""

import argparse
import collections
import re
import sys

UNITS = {
    "u_peak": "peak detector",
    "u_fft": "spectrum unit",
    "u_correct": "correction",
    "u_mf": "matched filter",
    "u_angle": "angle unit",
    "u_apb": "control",
    "u_input": "input",
}

CELL_RE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN_RE = re.compile(r"\.(\w+)\(([^()]*(?:\([^()]*\))?[^()]*)\)")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


def liberty_areas(path):
    areas = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))
    if not areas:
        sys.exit(f"area_report: no cell areas in {path}")
    return areas


def read_netlist(path):
    """Cells as name -> (type, {pin: net})."""
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.groups()
        pins = {}
        for pin, net in PIN_RE.findall(body):
            pins[pin] = net.strip()
        cells[name.lstrip("\\")] = (kind, pins)
    if not cells:
        sys.exit(f"area_report: no cells in {path}")
    return cells


def unit_sizes(path, areas):
    """Standard cells, area and registers of each instance of the top, from
    a netlist whose modules were kept apart."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\\?\S+?)\s*\((.*?)^endmodule", text, re.M | re.S):
        name, body = match.groups()
        own = [0, 0.0, 0]
        subs = []
        for inst in re.finditer(r"^\s+(\\?[\w$]+)\s+(\\\S+|[\w$]+)\s*\(", body, re.M):
            kind, inst_name = inst.groups()
            if kind in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            if kind.startswith("RM_"):
                continue
            if kind in areas:
                own[0] += 1
                own[1] += areas[kind]
                own[2] += 1 if re.match(r"sg13g2_s?dfrbp", kind) else 0
            else:
                subs.append((kind.lstrip("\\"), inst_name.lstrip("\\")))
        modules[name.lstrip("\\")] = (own, subs)
    if "tse" not in modules:
        sys.exit(f"area_report: no module tse in {path}")

    def total(module):
        own, subs = modules[module]
        cells, area, regs = own
        for kind, _ in subs:
            if kind not in modules:
                sys.exit(f"area_report: module {kind} missing from {path}")
            c, a, r = total(kind)
            cells += c
            area += a
            regs += r
        return cells, area, regs

    sizes = collections.defaultdict(lambda: [0, 0.0, 0])
    own, subs = modules["tse"]
    top = sizes["top level and memory wrappers"]
    top[0] += own[0]
    top[1] += own[1]
    top[2] += own[2]
    for kind, inst in subs:
        unit = UNITS.get(inst, "top level and memory wrappers")
        for i, value in enumerate(total(kind)):
            sizes[unit][i] += value
    return sizes


def cell_class(kind):
    if kind.startswith("RM_"):
        return "SRAM macros"
    if re.match(r"sg13g2_s?dfrbp", kind):
        return "flip-flops"
    if kind.startswith("sg13g2_slgcp") or kind.startswith("sg13g2_lgcp"):
        return "clock gates"
    if kind.startswith("sg13g2_a22oi"):
        return "AND-OR-invert 2-2 (a22oi)"
    if kind.startswith("sg13g2_inv"):
        return "inverters"
    if kind.startswith("sg13g2_buf"):
        return "buffers"
    if re.match(r"sg13g2_x(n)?or", kind):
        return "XOR/XNOR"
    if re.match(r"sg13g2_mux", kind):
        return "multiplexers (mux2/mux4)"
    if kind.startswith("sg13g2_tie"):
        return "tie cells"
    return "other logic"


def unit_of(name):
    head = name.split(".")[0]
    return UNITS.get(head, "top level and memory wrappers")


def group_of(name):
    name = re.sub(r"\$_\w+_$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--top", type=int, default=25, help="register groups listed")
    parser.add_argument("--units", help="netlist of the same sources with the modules kept apart")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    cells = read_netlist(args.netlist)
    missing = sorted({kind for kind, _ in cells.values() if kind not in areas and not kind.startswith("RM_")})
    if missing:
        sys.exit(f"area_report: no area for {', '.join(missing)}")

    driver = {}
    readers = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                readers[net].append(name)

    # Cell area by class
    by_class = collections.Counter()
    count_class = collections.Counter()
    logic_area = 0.0
    for name, (kind, pins) in cells.items():
        if kind.startswith("RM_"):
            continue
        by_class[cell_class(kind)] += areas[kind]
        count_class[cell_class(kind)] += 1
        logic_area += areas[kind]

    # Registers and their hold multiplexers
    flops = {n: c for n, c in cells.items() if re.match(r"sg13g2_s?dfrbp", c[0])}
    unit_regs = collections.Counter()
    unit_enabled = collections.Counter()
    unit_hold_cells = collections.Counter()
    unit_hold_area = collections.Counter()
    unit_flop_area = collections.Counter()
    group_bits = collections.Counter()
    group_hold_area = collections.Counter()
    group_unit = {}
    hold_kinds = collections.Counter()
    found = 0
    for name, (kind, pins) in flops.items():
        unit = unit_of(name)
        unit_regs[unit] += 1
        unit_flop_area[unit] += areas[kind]
        enabled = "$_DFFE_" in name
        if not enabled:
            continue
        unit_enabled[unit] += 1
        group = group_of(name)
        group_bits[group] += 1
        group_unit[group] = unit
        q = pins.get("Q")
        d = pins.get("D")
        # Fan-in cone of D, three cells deep
        cone = {}
        frontier = [(driver.get(d), 1)]
        while frontier:
            cell, depth = frontier.pop()
            if cell is None or cell in cone or cell in flops or cells[cell][0].startswith("RM_"):
                continue
            cone[cell] = depth
            if depth < 3:
                for pin, net in cells[cell][1].items():
                    if pin not in OUTPUT_PINS:
                        frontier.append((driver.get(net), depth + 1))
        # Cells of the cone that carry the register's own value to D
        carries = set()
        changed = True
        while changed:
            changed = False
            for cell in cone:
                if cell in carries:
                    continue
                inputs = [net for pin, net in cells[cell][1].items() if pin not in OUTPUT_PINS]
                if q in inputs or any(driver.get(net) in carries for net in inputs):
                    carries.add(cell)
                    changed = True
        hold = []
        for cell in carries:
            outputs = [net for pin, net in cells[cell][1].items() if pin in OUTPUT_PINS]
            loads = [r for net in outputs for r in readers.get(net, [])]
            if all(r == name or r in carries for r in loads):
                hold.append(cell)
        if hold:
            found += 1
        area = sum(areas[cells[c][0]] for c in hold)
        unit_hold_cells[unit] += len(hold)
        unit_hold_area[unit] += area
        group_hold_area[group] += area
        for c in hold:
            hold_kinds[cells[c][0]] += 1

    # Clock gates and the registers behind them
    gates = {n for n, c in cells.items() if c[0].startswith("sg13g2_slgcp") or c[0].startswith("sg13g2_lgcp")}
    behind = collections.Counter()
    for name, (kind, pins) in flops.items():
        gate = driver.get(pins.get("CLK"))
        if gate in gates:
            behind[gate] += 1
    rtl_gates = {g for g in gates if g.endswith(".u_cell")}

    total_hold = sum(unit_hold_area.values())
    print(f"netlist {args.netlist}")
    print(f"standard cells {sum(count_class.values())}, area {logic_area:.1f} um2 (macros left out)")
    print()
    print("Cell area by class")
    print(f"{'class':32s} {'cells':>8s} {'area um2':>12s} {'share':>7s}")
    for cls, area in by_class.most_common():
        print(f"{cls:32s} {count_class[cls]:8d} {area:12.1f} {100 * area / logic_area:6.1f}%")
    print()
    print("Registers by unit, with the hold multiplexers in front of those that hold their value")
    print(f"{'unit':32s} {'regs':>6s} {'enabled':>8s} {'hold cells':>10s} {'hold um2':>10s}")
    for unit in list(UNITS.values()) + ["top level and memory wrappers"]:
        print(f"{unit:32s} {unit_regs[unit]:6d} {unit_enabled[unit]:8d} {unit_hold_cells[unit]:10d} {unit_hold_area[unit]:10.1f}")
    print(f"{'total':32s} {sum(unit_regs.values()):6d} {sum(unit_enabled.values()):8d} "
          f"{sum(unit_hold_cells.values()):10d} {total_hold:10.1f}")
    print(f"registers with an enable whose hold gates were found: {found} of {sum(unit_enabled.values())}")
    print("hold cells by kind: " + ", ".join(f"{k} {n}" for k, n in hold_kinds.most_common()))
    print(f"clock gates: {len(gates)}, of which {len(rtl_gates)} of the RTL; registers right behind a gate: "
          f"{sum(behind.values())}, behind a gate of the RTL {sum(behind[g] for g in rtl_gates)}, "
          f"behind a gate of synthesis {sum(behind[g] for g in gates - rtl_gates)}")
    if gates - rtl_gates:
        sizes = collections.Counter(behind[g] for g in gates - rtl_gates)
        print("registers behind each gate of synthesis: " + ", ".join(f"{k}: {sizes[k]} gates" for k in sorted(sizes)))
    print()
    if args.units:
        sizes = unit_sizes(args.units, areas)
        print(f"Standard cells by unit, from the netlist with modules kept apart ({args.units})")
        print(f"{'unit':32s} {'cells':>7s} {'area um2':>10s} {'regs':>6s}")
        for unit in list(UNITS.values()) + ["top level and memory wrappers"]:
            cells_, area_, regs_ = sizes[unit]
            print(f"{unit:32s} {cells_:7d} {area_:10.1f} {regs_:6d}")
        print(f"{'total':32s} {sum(v[0] for v in sizes.values()):7d} "
              f"{sum(v[1] for v in sizes.values()):10.1f} {sum(v[2] for v in sizes.values()):6d}")
        print()
    print(f"The {args.top} register groups with the most hold area")
    print(f"{'group':44s} {'unit':24s} {'bits':>5s} {'hold um2':>9s}")
    for group, area in group_hold_area.most_common(args.top):
        print(f"{group:44s} {group_unit[group]:24s} {group_bits[group]:5d} {area:9.1f}")


if __name__ == "__main__":
    main()
