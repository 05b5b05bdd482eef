#!/usr/bin/env python3
"""Timing models of tse against the routed block."""

import argparse
import os
import re
import subprocess
import sys

# Port groups of the interface specification
GROUPS = [
    ("sample input", r"in_valid|in_ping|in_data\[\d+\]"),
    ("stream readies", r"ang_ready|tgt_ready"),
    ("angle and target streams", r"ang_(valid|ping|data\[\d+\])|tgt_(valid|last|data\[\d+\])"),
    ("APB inputs", r"paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]"),
    ("APB outputs", r"prdata\[\d+\]|pready|pslverr"),
    ("scan", r"scan_(en|mode|in\[\d+\]|out\[\d+\])"),
    ("resets", r"rst_n|presetn"),
]

# Level of scan_en and scan_mode in each mode, and the ports that must have
# arcs there. In shift a model without them would leave the chains unchecked
# at the block's edge.
SCAN_LEVEL = {"func": "0", "shift": "1"}
REQUIRED = {"func": None, "shift": r"scan_(in|out)\[\d+\]"}

# A positive difference means the model is the more pessimistic: a later
# setup, a later hold, a later latest output or an earlier earliest output.
SIGN = {"setup": 1, "hold": 1, "clock_out_max": 1, "clock_out_min": -1}


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def read_ports(netlist):
    """Ports of module tse, in order, with direction and range."""
    text = open(netlist).read()
    start = text.find("module tse")
    if start < 0:
        raise SystemExit(f"compare: no module tse in {netlist}")
    body = text[start:text.find("endmodule", start)]
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    if not ports:
        raise SystemExit(f"compare: no ports of tse in {netlist}")
    return ports


def write_wrapper(ports, path):
    names = [name for _, _, name in ports]
    with open(path, "w") as handle:
        handle.write("module views_top (%s);\n" % ", ".join(names))
        for direction, width, name in ports:
            handle.write("  %s %s%s;\n" % (direction, width or "", name))
        handle.write("  tse u_tse (%s);\n" % ", ".join(".%s(%s)" % (name, name) for name in names))
        handle.write("endmodule\n")


def check_mode(source, mode):
    """The model constraints must hold both test controls at the mode's level."""
    text = open(source).read()
    for port in ("scan_en", "scan_mode"):
        levels = re.findall(r"^set_case_analysis (\S+) \[get_ports \{%s\}\]" % port, text, re.M)
        if levels != [SCAN_LEVEL[mode]]:
            raise SystemExit(f"compare: {source} holds {port} at {' '.join(levels) or 'no level'}, "
                             f"{mode} needs {SCAN_LEVEL[mode]}")


def write_model_sdc(source, path):
    """The block's SDC for the wrapper: the same lines without pins inside."""
    text = open(source).read()
    text = re.sub(r"^current_design .*$", "", text, flags=re.M)
    text = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]\s*", "", text)
    if "get_pins" in text:
        raise SystemExit(f"compare: {source} names pins inside the block beyond the reference pins")
    with open(path, "w") as handle:
        handle.write(text)


def run_timing(label, environment, log, threads):
    print(f"compare: timing of the {label}", flush=True)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", "flow/scripts/views_timing.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800)
    text = open(log).read()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors:
        print("\n".join(errors[:10]))
        raise SystemExit(f"compare: timing of the {label} failed, see {log}")


def read_table(path):
    table = {}
    silent = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            raise SystemExit(f"compare: unreadable line in {path}: {line!r}")
        port, clock, check, value, _ = fields
        if check == "none":
            silent.add(port)
        elif check in SIGN:
            table[(port, clock, check)] = float(value)
        else:
            raise SystemExit(f"compare: unknown check in {path}: {line!r}")
    if not table:
        raise SystemExit(f"compare: {path} is empty")
    return table, silent


def compare(corner, block, model, asynchronous, tolerance, required):
    block, block_silent = block
    model, model_silent = model
    rows = {}
    misses = []
    for key in sorted(set(block) | set(model)):
        port, clock, check = key
        group = group_of(port)
        if group is None:
            misses.append(f"{port}: in no port group")
            continue
        if port in asynchronous:
            misses.append(f"{port} {check} to {clock}: an asynchronous input with a clocked arc")
            continue
        if key not in model:
            misses.append(f"{port} {check} to {clock}: in the block, not in the model")
            continue
        if key not in block:
            misses.append(f"{port} {check} to {clock}: in the model, not in the block")
            continue
        difference = SIGN[check] * (model[key] - block[key]) * 1000.0
        row = rows.setdefault((group, check, clock), {"ports": 0, "low": None, "high": None})
        row["ports"] += 1
        if row["low"] is None or difference < row["low"][0]:
            row["low"] = (difference, port)
        if row["high"] is None or difference > row["high"][0]:
            row["high"] = (difference, port)
        if abs(difference) > tolerance:
            misses.append(f"{port} {check} to {clock}: model {model[key]:.4f} ns, block {block[key]:.4f} ns, "
                          f"{difference:+.1f} ps")

    # Ports without any arc must be so in both
    for port in sorted(block_silent ^ model_silent):
        side = "block" if port in block_silent else "model"
        misses.append(f"{port}: no arc in the {side} alone")
    for port in sorted(asynchronous - (block_silent & model_silent)):
        if not any(key[0] == port for key in set(block) | set(model)):
            misses.append(f"{port}: an asynchronous input that neither timing lists")

    # Ports that must have both checks or both output arcs
    needed = 0
    if required:
        ports = {key[0] for key in set(block) | set(model)} | block_silent | model_silent
        for port in sorted(port for port in ports if re.fullmatch(required, port)):
            needed += 1
            for side, table in (("block", block), ("model", model)):
                checks = {check for (name, _, check) in table if name == port}
                if not ({"setup", "hold"} <= checks or {"clock_out_max", "clock_out_min"} <= checks):
                    misses.append(f"{port}: {' and '.join(sorted(checks)) or 'no arc'} in the {side}, "
                                  f"where both checks or both output arcs are needed")
        if not needed:
            misses.append(f"no port matches {required}, whose arcs are needed")

    print(f"\ncompare: {corner} corner, model less block in ps (positive: model pessimistic)")
    print(f"{'group':26} {'check':14} {'clock':5} {'ports':>5} {'most optimistic':>28} {'most pessimistic':>28}")
    for (group, check, clock), row in sorted(rows.items(), key=lambda item: ([g for g, _ in GROUPS].index(item[0][0]), item[0][1:])):
        low = "%+7.1f %-20s" % row["low"]
        high = "%+7.1f %-20s" % row["high"]
        print(f"{group:26} {check:14} {clock:5} {row['ports']:5} {low:>28} {high:>28}")
    silent = sorted(block_silent & model_silent)
    found = [port for port in silent if port in asynchronous]
    print(f"compare: asynchronous inputs with no clocked arc in the block or the model: {' '.join(found) or 'none'}")
    others = [port for port in silent if port not in asynchronous]
    print(f"compare: other ports with no arc in either: {' '.join(others) or 'none'}")
    if required:
        print(f"compare: {needed} ports with both checks or both output arcs needed, matching {required}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", choices=sorted(SCAN_LEVEL), default="func",
                        help="timing mode of the models and their constraints (default func)")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--models", help="folder of the Liberty models (default: the views)")
    parser.add_argument("--work", required=True, help="folder for the sessions' files")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "SDC"),
                        help="corner name, its Liberty files separated by spaces, and the SDC of its model")
    parser.add_argument("--asynchronous", nargs="+", default=[], metavar="PORT",
                        help="inputs that must have no clocked arc in either timing")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    models = arguments.models or arguments.views
    netlist = os.path.join(arguments.views, "tse.v")
    if not os.path.isfile(netlist):
        raise SystemExit(f"compare: missing {netlist}")
    os.makedirs(arguments.work, exist_ok=True)

    # Prepare the wrapper around the model
    # The model is read as one cell under a wrapper, so the timer looks up its
    # tables as a chip's timing would.
    wrapper = os.path.join(arguments.work, "views_top.v")
    write_wrapper(read_ports(netlist), wrapper)

    failed = []
    for corner, libraries, sdc in arguments.corner:
        spef = os.path.join(arguments.views, f"tse_{corner}.spef")
        prefix = "" if arguments.mode == "func" else f"{arguments.mode}_"
        model_lib = os.path.join(models, f"tse_{prefix}{corner}.lib")
        for path in [spef, model_lib, sdc] + libraries.split():
            if not os.path.isfile(path):
                raise SystemExit(f"compare: missing {path}")
        check_mode(sdc, arguments.mode)
        model_sdc = os.path.join(arguments.work, f"views_top_{corner}.sdc")
        write_model_sdc(sdc, model_sdc)

        # Time the block and the model at this corner alone
        block_table = os.path.join(arguments.work, f"block_{corner}.tsv")
        model_table = os.path.join(arguments.work, f"model_{corner}.tsv")
        run_timing(f"block at {corner} with {spef}", {
            "VIEWS_LIBERTY": libraries, "VIEWS_NETLIST": netlist, "VIEWS_TOP": "tse", "VIEWS_SPEF": spef,
            "VIEWS_SDC": sdc, "VIEWS_TABLE": block_table,
        }, os.path.join(arguments.work, f"block_{corner}.log"), arguments.threads)
        run_timing(f"model {model_lib}", {
            "VIEWS_LIBERTY": model_lib, "VIEWS_NETLIST": wrapper, "VIEWS_TOP": "views_top", "VIEWS_SPEF": "",
            "VIEWS_SDC": model_sdc, "VIEWS_TABLE": model_table,
        }, os.path.join(arguments.work, f"model_{corner}.log"), arguments.threads)

        misses = compare(f"{arguments.mode} mode, {corner}", read_table(block_table), read_table(model_table),
                         set(arguments.asynchronous), arguments.tolerance, REQUIRED[arguments.mode])
        if misses:
            print(f"compare: {arguments.mode} mode, {corner} corner, {len(misses)} arcs beyond "
                  f"{arguments.tolerance:g} ps or unmatched:")
            for miss in misses[:20]:
                print(f"  {miss}")
            if len(misses) > 20:
                print(f"  and {len(misses) - 20} more")
            failed.append(corner)
        else:
            print(f"compare: {arguments.mode} mode, {corner} corner, every arc within {arguments.tolerance:g} ps")

    if failed:
        print(f"compare: FAIL in {arguments.mode} at {' '.join(failed)}")
        return 1
    print(f"compare: PASS in {arguments.mode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
