#!/usr/bin/env python3
"""Scan shift through every chain of a stitched tse netlist"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
          "RM_IHPSG13_1P_512x64_c2_bm_bist"]
CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def log(message):
    print(f"scan: {message}", flush=True)


# Kit models
def read_models(paths):
    """Return {cell: (inputs, outputs, primitives)} from Verilog models."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            inputs, outputs = [], []
            for direction, names in re.findall(r"\b(input|output)\b([^;]*);", body):
                names = re.sub(r"\[[^\]]*\]", "", names)
                pins = [pin.strip() for pin in names.split(",") if pin.strip()]
                (inputs if direction == "input" else outputs).extend(pins)
            function = body.split("specify")[0]
            primitives = re.findall(r"^\s*(\w+)\s*\(", function, re.M)
            cells[name] = (inputs, outputs, primitives)
    return cells


def cell_kind(cells, cell):
    inputs, outputs, primitives = cells[cell]
    if "SCD" in inputs and "SCE" in inputs:
        return "scan"
    if len(inputs) == 1 and len(outputs) == 1 and primitives in (["buf"], ["not"]):
        return "buffer" if primitives == ["buf"] else "inverter"
    return "other"


# Netlist
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S))
        self.parse(tokens)

    def parse(self, tokens):
        position = 0
        top_seen = False
        while position < len(tokens):
            word = tokens[position]
            end = tokens.index(";", position) if word != "endmodule" else position
            statement = tokens[position:end]
            position = end + 1
            if word == "module":
                if top_seen:
                    raise SystemExit("scan: the netlist holds more than one module")
                top_seen = True
            elif word in ("input", "output", "inout", "wire"):
                self.declare(word, statement[1:])
            elif word == "assign":
                equal = statement.index("=")
                left = self.bits(statement[1:equal])
                right = self.bits(statement[equal + 1:])
                for lhs, rhs in zip(left, right):
                    self.aliases[lhs] = rhs
            elif word in ("endmodule", "supply0", "supply1", "tri"):
                continue
            else:
                self.instance(statement)

    def declare(self, kind, words):
        low, high = 0, 0
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            words = words[5:]
        for name in words:
            if name == ",":
                continue
            name = name.lstrip("\\")
            self.widths[name] = (high, low)
            if kind != "wire":
                self.ports[name] = kind
                if (high, low) != (0, 0):
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind

    def bits(self, words):
        """Expand an expression into bit names, most significant first."""
        words = [word for word in words if word not in ("{", "}")]
        result = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == ",":
                index += 1
                continue
            if "'" in word:
                width = int(word.split("'")[0])
                value = word.split("'")[1][1:].replace("_", "")
                result.extend(["const"] * width if value else [])
                index += 1
                continue
            name = word.lstrip("\\")
            if index + 1 < len(words) and words[index + 1] == "[" and not word.startswith("\\"):
                if words[index + 3] == ":":
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    result.append(f"{name}[{words[index + 2]}]")
                    index += 4
                continue
            if name in self.widths and self.widths[name] != (0, 0):
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                result.append(name)
            index += 1
        return result

    def instance(self, words):
        cell, name = words[0], words[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                close = index + 2
                while True:
                    if words[close] == "(":
                        depth += 1
                    elif words[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                pins[pin] = self.bits(words[index + 3:close])
                index = close + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net


def build_drivers(netlist, cells):
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in cells:
            raise SystemExit(f"scan: no model of cell {cell} (instance {name})")
        outputs = cells[cell][1]
        for pin, nets in pins.items():
            if pin in outputs:
                for bit, net in enumerate(nets):
                    drivers[net] = (name, pin, bit)
    return drivers


def clock_port(netlist, cells, drivers, net):
    """Follow a clock pin back through buffers, inverters and gates to a port."""
    for _ in range(64):
        net = netlist.resolve(net)
        if netlist.ports.get(net) == "input":
            return net
        if net not in drivers:
            return None
        instance = drivers[net][0]
        cell, pins = netlist.instances[instance]
        inputs = cells[cell][0]
        if "CLK" in pins:
            net = pins["CLK"][0]
        elif len(inputs) == 1 and inputs[0] in pins:
            net = pins[inputs[0]][0]
        else:
            return None
    return None


def trace_chain(netlist, cells, drivers, chain):
    """Walk from scan_out[chain] back to a scan input. Returns a dict."""
    flops = []
    inverted = False
    net = f"scan_out[{chain}]"
    for _ in range(200000):
        net = netlist.resolve(net)
        if net == "const":
            return {"flops": flops[::-1], "error": "reaches a constant", "inverted": inverted}
        if netlist.ports.get(net) == "input":
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if not match:
                return {"flops": flops[::-1], "error": f"starts at input {net}", "inverted": inverted}
            if int(match.group(1)) != chain:
                return {"flops": flops[::-1], "error": f"starts at {net}", "inverted": inverted}
            return {"flops": flops[::-1], "error": None, "inverted": inverted}
        if net not in drivers:
            return {"flops": flops[::-1], "error": f"net {net} has no driver", "inverted": inverted}
        instance, pin, _ = drivers[net]
        cell, pins = netlist.instances[instance]
        kind = cell_kind(cells, cell)
        if kind == "scan":
            if pin not in ("Q", "Q_N"):
                return {"flops": flops[::-1], "error": f"{instance} drives it from {pin}", "inverted": inverted}
            inverted ^= pin == "Q_N"
            flops.append(instance)
            net = pins["SCD"][0]
        elif kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            net = pins[cells[cell][0][0]][0]
        else:
            return {"flops": flops[::-1], "error": f"{instance} ({cell}) drives {net}", "inverted": inverted}
    return {"flops": flops[::-1], "error": "loops", "inverted": inverted}


# Patterns
def make_patterns(length, chains):
    """Per chain: a walking 1, then alternating bits, then random bits."""
    patterns = []
    for chain in range(chains):
        walking = [0] * length
        walking[2 + chain] = 1
        alternating = [(index + chain) % 2 for index in range(length)]
        draw = random.Random(1000 + chain)
        scrambled = [draw.randint(0, 1) for _ in range(length)]
        patterns.append(walking + alternating + scrambled)
    return patterns


def bits_hex(bits):
    text = ""
    for start in range(0, len(bits) - len(bits) % 4, 4):
        group = bits[start:start + 4]
        if any(bit not in (0, 1) for bit in group):
            text += "x"
        else:
            text += "%x" % int("".join(str(bit) for bit in group), 2)
    return text


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command that takes -f FILE --top NAME and plusargs")
    parser.add_argument("--build", default="build/simchecks/scan")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--clocks", default="clk,clk,clk,clk,clk,clk,clk,pclk",
                        help="expected clock port of each chain")
    parser.add_argument("--time-limit", type=int, default=600)
    options = parser.parse_args()
    options.netlist = os.path.abspath(options.netlist)
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    # Check the inputs
    if not options.simulator:
        raise SystemExit("scan: no simulator command (give --simulator or SIMULATOR)")
    if not os.path.isfile(options.netlist):
        raise SystemExit(f"scan: no netlist {options.netlist}")
    kit = os.path.join(options.pdk_root, "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    stdcell = os.path.join(kit, "sg13g2_stdcell", "verilog")
    models = [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(sram, f"{macro}.v") for macro in MACROS]
    models += [os.path.join(stdcell, "sg13g2_udp.v"), os.path.join(stdcell, "sg13g2_stdcell.v")]
    for path in models:
        if not os.path.isfile(path):
            raise SystemExit(f"scan: kit model {path} is missing")
    expected_clocks = options.clocks.split(",")
    if len(expected_clocks) != CHAINS:
        raise SystemExit(f"scan: --clocks needs {CHAINS} names")

    # Trace the chains from the netlist
    started = time.time()
    log(f"reading {options.netlist}")
    cells = read_models(models)
    netlist = Netlist(options.netlist)
    drivers = build_drivers(netlist, cells)
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell_kind(cells, cell) == "scan"}
    log(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flops, read in {time.time() - started:.1f} s")
    traces = []
    owner = {}
    problems = []
    for chain in range(CHAINS):
        trace = trace_chain(netlist, cells, drivers, chain)
        clocks = set()
        for flop in trace["flops"]:
            pins = netlist.instances[flop][1]
            clocks.add(clock_port(netlist, cells, drivers, pins["CLK"][0]) if "CLK" in pins else None)
            if flop in owner:
                problems.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        trace["clocks"] = clocks
        traces.append(trace)
        state = trace["error"] or "complete"
        log(f"chain {chain}: {len(trace['flops'])} flops traced back from scan_out[{chain}], {state}")
    stray = sorted(scan_flops - set(owner))
    if stray:
        problems.append(f"{len(stray)} scan flops are on no chain, such as {', '.join(stray[:3])}")

    # Write the stimulus, one line of scan_in a cycle
    longest = max(len(trace["flops"]) for trace in traces)
    segment = longest + 16
    patterns = make_patterns(segment, CHAINS)
    length = 3 * segment
    cycles = length + longest + 8
    os.makedirs(options.build, exist_ok=True)
    pattern_file = os.path.join(options.build, "pattern.hex")
    with open(pattern_file, "w") as out:
        out.write("// generated by scripts/scan_shift.py\n")
        for cycle in range(cycles):
            value = 0
            for chain in range(CHAINS):
                if cycle < length and patterns[chain][cycle]:
                    value |= 1 << chain
            out.write(f"{value:02x}\n")
    file_list = os.path.join(options.build, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(models + [options.netlist, "tests/scan/tse_scan_tb.sv"]) + "\n")

    # Shift
    command = shlex.split(options.simulator) + ["-f", file_list, "--top", "tse_scan_tb",
                                                f"+pattern={pattern_file}", f"+cycles={cycles}"]
    log(f"shifting {cycles} cycles: {' '.join(command)}")
    sim_log = os.path.join(options.build, "shift.log")
    started = time.time()
    with open(sim_log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=options.time_limit).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    log(f"simulator ended ({status}) after {time.time() - started:.1f} s, log {sim_log}")
    samples = {}
    done = False
    for line in open(sim_log):
        match = re.match(r"SCAN (\d+) ([01xzXZ]{8})$", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
        elif line.startswith("SCAN DONE"):
            done = True
        elif line.startswith("SCAN FAIL"):
            problems.append(line.strip())
    if status != 0 or not done or len(samples) != cycles:
        problems.append(f"the shift run did not complete (exit {status}, {len(samples)} of {cycles} cycles)")

    # Compare each chain with its traced length
    failed = 0
    print(f"{'chain':>5} {'clock':>6} {'length':>7} {'walking 1':>10}  {'pattern in':<18} {'pattern out':<18} "
          f"{'bits':>11}  result")
    for chain, trace in enumerate(traces):
        flops = len(trace["flops"])
        out = [samples.get(cycle, "xxxxxxxx")[CHAINS - 1 - chain] for cycle in range(cycles)]
        out = [int(bit) if bit in "01" else bit for bit in out]
        sent = patterns[chain]
        ones = [cycle for cycle, bit in enumerate(out) if bit == 1]
        walking = ones[0] - (2 + chain) if ones else None
        reasons = []
        if trace["error"]:
            reasons.append(f"chain {trace['error']}")
        if trace["flops"] and "stage1" in trace["flops"][-1]:
            reasons.append(f"ends on the synchronizer stage {trace['flops'][-1]}")
        if trace["clocks"] != {expected_clocks[chain]}:
            reasons.append(f"clocks {sorted(str(clock) for clock in trace['clocks'])}, "
                           f"expected {expected_clocks[chain]}")
        received = out[flops:flops + length]
        if trace["inverted"]:
            received = [1 - bit if bit in (0, 1) else bit for bit in received]
        matched = sum(1 for a, b in zip(sent, received) if a == b)
        if matched != length:
            reasons.append(f"{length - matched} bits differ")
        if walking != flops:
            reasons.append(f"walking 1 out after {walking} cycles")
        window = slice(2 * segment, 2 * segment + 64)
        verdict = "FAIL" if reasons else "PASS"
        walking_text = "none" if walking is None else str(walking)
        failed += bool(reasons)
        print(f"{chain:>5} {expected_clocks[chain]:>6} {flops:>7} {walking_text:>10}  "
              f"{bits_hex(sent[window]):<18} {bits_hex(received[window]):<18} "
              f"{matched:>5}/{length:<5}  {verdict}" + (f" ({'; '.join(reasons)})" if reasons else ""))
    for problem in problems:
        print(f"scan: FAIL {problem}")
    total = sum(len(trace["flops"]) for trace in traces)
    log(f"{CHAINS} chains, {total} flops, {failed} chains failed, {len(problems)} other faults")
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
