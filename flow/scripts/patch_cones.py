#!/usr/bin/env python3
"""Functional patch between a routed netlist and a resynthesized one"""

import argparse
import itertools
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)


# Liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "sequential": False,
                                                             "gate": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    cell["pins"].setdefault(pin, match.group(1))
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    cell["functions"][pin] = match.group(1).strip()
                    continue
                if re.match(r'\s*(ff|latch)\s*\(', line):
                    cell["sequential"] = True
                if re.match(r'\s*clock_gating_integrated_cell', line):
                    cell["gate"] = True
    for name, cell in cells.items():
        for function in cell["functions"].values():
            if "int_GATE" in function:
                cell["gate"] = True
        cell["inputs"] = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        cell["kind"] = classify(cell)
        if cell["kind"] == "logic":
            cell["groups"] = symmetric_groups(cell)
    return cells


def classify(cell):
    if cell["gate"]:
        return "gate"
    if cell["sequential"]:
        return "register"
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(outputs) != 1 or outputs[0] not in cell["functions"]:
        return "macro" if outputs else "none"
    function = cell["functions"][outputs[0]].replace(" ", "")
    if function in ("0", "1"):
        return "tie" + function
    if function in ("A", "(A)"):
        return "buffer"
    if function in ("!(A)", "!A"):
        return "inverter"
    return "logic"


def evaluate(function, values):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(values[match.group(0)]), expression)
    return eval(expression) & 1


def symmetric_groups(cell):
    output = [pin for pin, direction in cell["pins"].items() if direction == "output"][0]
    function = cell["functions"][output]
    inputs = cell["inputs"]
    table = []
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        table.append(evaluate(function, dict(zip(inputs, bits))))

    def swapped(first, second):
        for index, bits in enumerate(itertools.product((0, 1), repeat=len(inputs))):
            values = list(bits)
            values[first], values[second] = values[second], values[first]
            other = int("".join(str(bit) for bit in values), 2) if inputs else 0
            if table[index] != table[other]:
                return False
        return True

    group_of = list(range(len(inputs)))
    for first in range(len(inputs)):
        for second in range(first + 1, len(inputs)):
            if group_of[second] == second and swapped(first, second):
                group_of[second] = group_of[first]
    groups = defaultdict(list)
    for index, group in enumerate(group_of):
        groups[group].append(inputs[index])
    return [sorted(pins) for pins in groups.values()]


# Verilog: flat structural netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        with open(path) as handle:
            self.parse(list(tokens(handle.read())))

    def parse(self, words):
        position = 0

        def expression():
            nonlocal position
            word = words[position]
            if word == "{":
                position += 1
                bits = []
                while words[position] != "}":
                    if words[position] == ",":
                        position += 1
                        continue
                    bits.extend(expression())
                position += 1
                return bits
            position += 1
            if re.match(r"\d+'b", word):
                return ["CONST" + bit for bit in word.split("'b")[1].replace("_", "")]
            if position < len(words) and words[position] == "[":
                index = words[position + 1]
                position += 3
                return ["%s[%s]" % (word, index)]
            return [word]

        while position < len(words):
            word = words[position]
            if word == "module":
                while words[position] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if words[position] == "[":
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                names = []
                while words[position] != ";":
                    if words[position] != ",":
                        names.append(words[position])
                    position += 1
                position += 1
                if word != "wire":
                    for name in names:
                        if width is None:
                            self.ports[name] = word
                        else:
                            for bit in range(min(width), max(width) + 1):
                                self.ports["%s[%d]" % (name, bit)] = word
            elif word == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                position += 1
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif word == "endmodule":
                position += 1
            else:
                master = word
                name = words[position + 1]
                position += 3
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    pin = words[position + 1]
                    position += 3
                    bits = [] if words[position] == ")" else expression()
                    position += 1
                    pins[pin] = bits
                position += 2
                self.instances[name] = (master, pins)

    def connect(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit("patch: %s has no Liberty view (%s)" % (master, name))
            for pin, bits in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise SystemExit("patch: %s has no pin %s" % (master, pin))
                width = len(bits)
                for index, net in enumerate(bits):
                    bit_pin = pin if width == 1 else "%s[%d]" % (pin, width - 1 - index)
                    if direction == "output":
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
        for target, source in self.aliases.items():
            self.loads[source].append(("port", target))

    def pin_net(self, instance, bit_pin):
        master, pins = self.instances[instance]
        match = re.match(r"(\w+)\[(\d+)\]$", bit_pin)
        if bit_pin in pins:
            return pins[bit_pin][0] if pins[bit_pin] else None
        pin, index = match.group(1), int(match.group(2))
        bits = pins[pin]
        return bits[len(bits) - 1 - index]


# Structural keys, shared by both netlists
# A key is the cell function of a net's driver and the keys of its inputs,
# down to registers, ports, macros and clock gates. Buffers, delay cells,
# drive strengths, inverter pairs and the order of symmetric inputs do not
# change it, so the layout's repairs leave the synthesized logic's keys as
# they were.
class Keys:
    def __init__(self, library):
        self.library = library
        self.table = {}
        self.key_of = []
        self.inverted = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
            self.key_of.append(key)
        return self.table[key]

    def of(self, netlist, memo, net):
        if net in memo:
            return memo[net]
        memo[net] = None
        if net.startswith("CONST"):
            key = self.intern(("const", net[5:]))
        elif net not in netlist.driver:
            key = self.intern(("floating", netlist.path, net))
        else:
            instance, pin = netlist.driver[net]
            if instance == "port":
                key = self.intern(("port", pin))
            else:
                key = self.of_cell(netlist, memo, instance, pin)
        memo[net] = key
        return key

    def of_cell(self, netlist, memo, instance, pin):
        master, pins = netlist.instances[instance]
        cell = self.library[master]
        kind = cell["kind"]
        if kind in ("tie0", "tie1"):
            return self.intern(("const", kind[3]))
        if kind in ("register", "gate", "macro"):
            return self.intern((kind, instance, pin))
        if kind == "buffer":
            return self.of(netlist, memo, pins["A"][0])
        if kind == "inverter":
            inner = self.of(netlist, memo, pins["A"][0])
            if inner in self.inverted:
                return self.inverted[inner]
            key = self.intern(("not", inner))
            self.inverted[key] = inner
            return key
        inputs = []
        for group in cell["groups"]:
            inputs.append(tuple(sorted(self.of(netlist, memo, pins[name][0]) for name in group)))
        output = [name for name, direction in cell["pins"].items() if direction == "output"][0]
        return self.intern(("logic", cell["functions"][output].replace(" ", ""), tuple(inputs)))


# Simulation signatures, shared by both netlists
# Random words on every register, port, macro and gate output give each net
# a signature, and nets with different signatures differ. Each block of 256
# patterns draws every leaf with its own bias, so that conditions on many
# leaves at once, such as an address decode, still occur.
BLOCK = 256
BLOCKS = 64
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1


def biased_word(generator):
    draws = generator.choice((1, 1, 3, 5))
    low = generator.random() < 0.5
    word = generator.getrandbits(BLOCK)
    for _ in range(draws - 1):
        if low:
            word &= generator.getrandbits(BLOCK)
        else:
            word |= generator.getrandbits(BLOCK)
    return word


class Signatures:
    def __init__(self, library, keys):
        self.library = library
        self.keys = keys
        self.leaves = {}
        self.compiled = {}

    def leaf(self, key):
        if key not in self.leaves:
            generator = random.Random(repr(self.keys.key_of[key]))
            value = 0
            for _ in range(BLOCKS):
                value = (value << BLOCK) | biased_word(generator)
            self.leaves[key] = value
        return self.leaves[key]

    def function(self, master):
        if master not in self.compiled:
            cell = self.library[master]
            output = [name for name, direction in cell["pins"].items() if direction == "output"][0]
            expression = cell["functions"][output].replace("!", "~").replace("*", "&").replace("+", "|")
            arguments = ", ".join(cell["inputs"])
            self.compiled[master] = eval("lambda %s: (%s) & MASK" % (arguments, expression), {"MASK": MASK})
        return self.compiled[master]

    def of(self, netlist, memo, keys_memo, net):
        if net in memo:
            return memo[net]
        if net == "CONST0":
            value = 0
        elif net == "CONST1":
            value = MASK
        elif net not in netlist.driver or netlist.driver[net][0] == "port":
            value = self.leaf(keys_memo[net])
        else:
            instance, pin = netlist.driver[net]
            master, pins = netlist.instances[instance]
            kind = self.library[master]["kind"]
            if kind in ("tie0", "tie1"):
                value = 0 if kind == "tie0" else MASK
            elif kind in ("register", "gate", "macro"):
                value = self.leaf(keys_memo[net])
            elif kind == "buffer":
                value = self.of(netlist, memo, keys_memo, pins["A"][0])
            else:
                inputs = [self.of(netlist, memo, keys_memo, pins[name][0]) for name in self.library[master]["inputs"]]
                value = self.function(master)(*inputs)
        memo[net] = value
        return value


# Proofs of equal cones with an SMT solver
def parse_function(text):
    words = re.findall(r"[A-Za-z_]\w*|[!*+^()&|]", text)
    position = 0

    def primary():
        nonlocal position
        word = words[position]
        position += 1
        if word == "!":
            return ["not", primary()]
        if word == "(":
            inner = disjunction()
            position += 1
            return inner
        return word

    def chain(operator, symbols, lower):
        nonlocal position
        terms = [lower()]
        while position < len(words) and words[position] in symbols:
            position += 1
            terms.append(lower())
        return terms[0] if len(terms) == 1 else [operator] + terms

    def exclusive():
        return chain("xor", ("^",), primary)

    def conjunction():
        return chain("and", ("*", "&"), exclusive)

    def disjunction():
        return chain("or", ("+", "|"), conjunction)

    return disjunction()


class Prover:
    def __init__(self, library, keys, work):
        self.library = library
        self.keys = keys
        self.work = work
        self.lines = []
        self.declared = set()
        self.defined = {}
        self.parsed = {}
        self.seconds = 2
        self.jobs = 8

    def term(self, tree, names):
        if isinstance(tree, str):
            return names[tree]
        return "(%s %s)" % (tree[0], " ".join(self.term(part, names) for part in tree[1:]))

    def cone(self, netlist, tag, keys_memo, net):
        if (tag, net) in self.defined:
            return self.defined[(tag, net)]
        if net in ("CONST0", "CONST1"):
            return "false" if net == "CONST0" else "true"
        leaf = None
        if net not in netlist.driver or netlist.driver[net][0] == "port":
            leaf = keys_memo[net]
        else:
            instance, pin = netlist.driver[net]
            master, pins = netlist.instances[instance]
            cell = self.library[master]
            kind = cell["kind"]
            if kind in ("tie0", "tie1"):
                return "false" if kind == "tie0" else "true"
            if kind in ("register", "gate", "macro"):
                leaf = keys_memo[net]
            elif kind == "buffer":
                result = self.cone(netlist, tag, keys_memo, pins["A"][0])
                self.defined[(tag, net)] = result
                return result
        if leaf is not None:
            name = "leaf_%d" % leaf
            if name not in self.declared:
                self.declared.add(name)
                self.lines.append("(declare-const %s Bool)" % name)
            self.defined[(tag, net)] = name
            return name
        if master not in self.parsed:
            output = [name for name, direction in cell["pins"].items() if direction == "output"][0]
            self.parsed[master] = parse_function(cell["functions"][output])
        names = {}
        for input_pin in cell["inputs"]:
            names[input_pin] = self.cone(netlist, tag, keys_memo, pins[input_pin][0])
        name = "%s_%d" % (tag, len(self.defined))
        self.lines.append("(define-fun %s () Bool %s)" % (name, self.term(self.parsed[master], names)))
        self.defined[(tag, net)] = name
        return name

    def equal(self, pairs):
        """Prove each pair of cones equal: unsat (equal), sat (different) or unknown."""
        if not pairs:
            return []
        definitions = "\n".join(self.lines) + "\n"
        chunks = [pairs[index::self.jobs] for index in range(self.jobs)]
        processes = []
        for index, chunk in enumerate(chunks):
            path = os.path.join(self.work, "cones_%d.smt2" % index)
            with open(path, "w") as handle:
                handle.write(definitions)
                for first, second in chunk:
                    handle.write("(push)\n(assert (not (= %s %s)))\n(check-sat)\n(pop)\n" % (first, second))
            processes.append(subprocess.Popen(["z3", "-t:%d" % (self.seconds * 1000), path],
                                              stdout=subprocess.PIPE, text=True))
        answers = []
        for process, chunk in zip(processes, chunks):
            output = process.communicate()[0].split()
            if len(output) != len(chunk) or any(answer not in ("sat", "unsat", "unknown") for answer in output):
                raise SystemExit("patch: the solver gave no answer for every cone (%s)" % " ".join(output[-5:]))
            answers.append(output)
        results = [None] * len(pairs)
        for index, output in enumerate(answers):
            for offset, answer in enumerate(output):
                results[index + offset * self.jobs] = answer
        return results


# Proofs of many cones at once by SAT sweeping
# The solver above rarely ends on a multiplier whose two netlists are built
# alike but not the same. ABC's combinational equivalence check merges equal
# inner nodes first, and proves such cones in seconds.
class Sweeper:
    def __init__(self, library, work):
        self.library = library
        self.work = work
        self.covers = {}

    def cover(self, master):
        if master not in self.covers:
            cell = self.library[master]
            output = [name for name, direction in cell["pins"].items() if direction == "output"][0]
            rows = []
            for bits in itertools.product((0, 1), repeat=len(cell["inputs"])):
                if evaluate(cell["functions"][output], dict(zip(cell["inputs"], bits))):
                    rows.append("".join(str(bit) for bit in bits) + " 1")
            self.covers[master] = rows
        return self.covers[master]

    def cone(self, netlist, keys_memo, net, lines, names, leaves):
        if net in names:
            return names[net]
        if net in ("CONST0", "CONST1"):
            name = "const_" + net[5]
            if name not in names.values():
                lines.append(".names %s" % name + ("\n1" if net == "CONST1" else ""))
            names[net] = name
            return name
        leaf = None
        if net not in netlist.driver or netlist.driver[net][0] == "port":
            leaf = keys_memo[net]
        else:
            instance, pin = netlist.driver[net]
            master, pins = netlist.instances[instance]
            kind = self.library[master]["kind"]
            if kind in ("tie0", "tie1"):
                return self.cone(netlist, keys_memo, "CONST" + kind[3], lines, names, leaves)
            if kind in ("register", "gate", "macro"):
                leaf = keys_memo[net]
            elif kind == "buffer":
                names[net] = self.cone(netlist, keys_memo, pins["A"][0], lines, names, leaves)
                return names[net]
        if leaf is not None:
            names[net] = "leaf_%d" % leaf
            leaves.add(names[net])
            return names[net]
        inputs = [self.cone(netlist, keys_memo, pins[pin][0], lines, names, leaves)
                  for pin in self.library[master]["inputs"]]
        name = "n%d" % len(names)
        names[net] = name
        lines.append(".names %s %s" % (" ".join(inputs), name))
        lines.extend(self.cover(master))
        return name

    def equal(self, old_netlist, old_keys, new_netlist, new_keys, pairs):
        """True if every pair (new net, old net) is proved equal at once."""
        if not pairs:
            return True
        leaves = set()
        texts = []
        for netlist, keys_memo, side in ((old_netlist, old_keys, 1), (new_netlist, new_keys, 0)):
            lines = []
            names = {}
            outputs = []
            for index, pair in enumerate(pairs):
                source = self.cone(netlist, keys_memo, pair[side], lines, names, leaves)
                lines.append(".names %s out_%d\n1 1" % (source, index))
                outputs.append("out_%d" % index)
            texts.append((lines, outputs))
        paths = []
        for (lines, outputs), tag in zip(texts, ("old", "new")):
            path = os.path.join(self.work, "cones_%s.blif" % tag)
            with open(path, "w") as handle:
                handle.write(".model cones\n.inputs %s\n.outputs %s\n" % (" ".join(sorted(leaves)), " ".join(outputs)))
                handle.write("\n".join(lines) + "\n.end\n")
            paths.append(path)
        answer = subprocess.run(["yosys-abc", "-c", "cec %s %s" % tuple(paths)], capture_output=True, text=True,
                                timeout=1800)
        if "Networks are equivalent" in answer.stdout:
            return True
        if "NOT EQUIVALENT" in answer.stdout or "are not equivalent" in answer.stdout:
            return False
        raise SystemExit("patch: the equivalence check gave no verdict (%s)" % answer.stdout[-300:])


def degenerate(value):
    ones = bin(value).count("1")
    return ones < WIDTH // 50 or ones > WIDTH - WIDTH // 50


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--synthesis", required=True, help="netlist of the changed RTL")
    parser.add_argument("--scan-map", required=True, help="plain register master and its scan twin, in pairs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8, help="solver processes")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    scan_twin = dict(zip(arguments.scan_map.split()[0::2], arguments.scan_map.split()[1::2]))

    # Read both netlists
    print("patch: reading %s" % arguments.layout, flush=True)
    layout = Netlist(arguments.layout)
    layout.connect(library)
    print("patch: reading %s" % arguments.synthesis, flush=True)
    synthesis = Netlist(arguments.synthesis)
    synthesis.connect(library)

    # Key and simulate every net of both
    keys = Keys(library)
    signatures = Signatures(library, keys)

    def key_nets(netlist):
        keys_memo = {}
        values = {}
        nets = list(netlist.loads) + list(netlist.driver)
        for net in nets:
            keys.of(netlist, keys_memo, net)
        for net in nets:
            signatures.of(netlist, values, keys_memo, net)
        return keys_memo, values

    layout_key, layout_value = key_nets(layout)
    by_key = defaultdict(list)
    by_value = {}
    for net, key in layout_key.items():
        if not net.startswith("CONST"):
            by_key[key].append(net)
            if not degenerate(layout_value[net]):
                by_value.setdefault(layout_value[net], net)
    synthesis_key, synthesis_value = key_nets(synthesis)
    print("patch: %d layout nets, %d synthesized nets keyed" % (len(layout_key), len(synthesis_key)), flush=True)
    prover = Prover(library, keys, os.path.dirname(os.path.abspath(arguments.out)))
    prover.jobs = arguments.jobs

    # Find the changed sinks
    # A sink whose key differs but whose signature is the same is proved.
    new_registers = []
    candidates = []
    for name, (master, pins) in sorted(synthesis.instances.items()):
        cell = library[master]
        kind = cell["kind"]
        if kind not in ("register", "gate", "macro"):
            continue
        exists = name in layout.instances
        if not exists and kind != "register":
            raise SystemExit("patch: %s %s is not in the layout" % (kind, name))
        if not exists:
            new_registers.append(name)
        for pin in cell["inputs"]:
            bits = pins.get(pin)
            if pin == "CLK" or bits is None:
                continue
            width = len(bits)
            for index, net in enumerate(bits):
                bit_pin = pin if width == 1 else "%s[%d]" % (pin, width - 1 - index)
                old = layout.pin_net(name, bit_pin) if exists else None
                candidates.append((name, bit_pin, net, old))
    for name, direction in synthesis.ports.items():
        if direction == "output" and not name.startswith("scan_out"):
            candidates.append(("port", name, name, layout.aliases.get(name, name)))

    # A sink whose key differs but whose signature is the same is proved
    # equal, or else taken as changed, because random patterns rarely reach
    # a condition on many inputs (a register read at one address).
    changed = []
    unsure = []
    for name, bit_pin, net, old in candidates:
        if old is None:
            changed.append((name, bit_pin, net))
        elif layout_key[old] == synthesis_key[net]:
            continue
        elif layout_value[old] != synthesis_value[net]:
            changed.append((name, bit_pin, net))
        else:
            unsure.append((name, bit_pin, net, old))
    pairs = [(prover.cone(synthesis, "new", synthesis_key, net), prover.cone(layout, "old", layout_key, old))
             for name, bit_pin, net, old in unsure]
    proofs = prover.equal(pairs)
    print("patch: %d sinks differ in structure alone: %d proved equal, %d proved changed, %d undecided in %d s" %
          (len(unsure), proofs.count("unsat"), proofs.count("sat"), proofs.count("unknown"), prover.seconds), flush=True)

    # Sweep the undecided ones together, and take them as changed if that fails
    open_pairs = [(net, old) for (name, bit_pin, net, old), answer in zip(unsure, proofs) if answer == "unknown"]
    sweeper = Sweeper(library, prover.work)
    swept = sweeper.equal(layout, layout_key, synthesis, synthesis_key, open_pairs)
    print("patch: the %d undecided sinks were %s by SAT sweeping" %
          (len(open_pairs), "proved equal" if swept else "not proved equal, and are taken as changed"), flush=True)
    for (name, bit_pin, net, old), answer in zip(unsure, proofs):
        if answer == "sat" or answer == "unknown" and not swept:
            changed.append((name, bit_pin, net))
    for name, bit_pin, net in changed:
        if name == "port":
            raise SystemExit("patch: output %s changed, which this patch can't follow" % bit_pin)
    print("patch: %d new registers, %d changed register, gate or macro inputs" % (len(new_registers), len(changed)),
          flush=True)

    # Prove the nets of the changed cones that the layout may already have
    cone_nets = []
    seen = set()
    stack = [net for name, bit_pin, net in changed]
    while stack:
        net = stack.pop()
        if net in seen or synthesis_key[net] in by_key or net not in synthesis.driver:
            continue
        seen.add(net)
        instance, pin = synthesis.driver[net]
        if instance == "port":
            continue
        master, pins = synthesis.instances[instance]
        if library[master]["kind"] not in ("logic", "inverter", "buffer"):
            continue
        if synthesis_value[net] in by_value:
            cone_nets.append(net)
        for input_pin in library[master]["inputs"]:
            stack.append(pins[input_pin][0])
    proofs = prover.equal([(prover.cone(synthesis, "new", synthesis_key, net),
                            prover.cone(layout, "old", layout_key, by_value[synthesis_value[net]]))
                           for net in cone_nets])
    open_nets = [net for net, answer in zip(cone_nets, proofs) if answer == "unknown"]
    swept = sweeper.equal(layout, layout_key, synthesis, synthesis_key,
                          [(net, by_value[synthesis_value[net]]) for net in open_nets])
    proven = {}
    for net, answer in zip(cone_nets, proofs):
        if answer == "unsat" or answer == "unknown" and swept:
            proven[net] = layout_key[by_value[synthesis_value[net]]]
    print("patch: %d nets of the changed cones proved equal to layout nets, %d not" %
          (len(proven), len(cone_nets) - len(proven)), flush=True)

    # Copy the cones down to nets that the layout has
    cells = []
    pins_out = []
    made = {}
    used = set()

    # Copies are kept by net: two nets of one key, such as a net and its
    # double inversion, must not become one net, or the copy closes a loop.
    def realize(net):
        key = synthesis_key[net]
        if key not in by_key and net in proven:
            key = proven[net]
        if key in by_key:
            used.add(key)
            return ["old", key]
        if net in made:
            return made[net]
        instance, pin = synthesis.driver[net]
        if instance == "port":
            raise SystemExit("patch: port %s is not in the layout" % pin)
        master, pins = synthesis.instances[instance]
        kind = library[master]["kind"]
        if kind == "register":
            made[net] = ["register", instance, pin, net]
            return made[net]
        if kind == "buffer":
            made[net] = realize(pins["A"][0])
            return made[net]
        if kind != "logic" and kind != "inverter":
            raise SystemExit("patch: %s %s can't be copied" % (kind, instance))
        new_name = "rev2_%d" % len(cells)
        new_net = "rev2_net_%d" % len(cells)
        cells.append((new_name, master))
        made[net] = ["new", new_net]
        output = [name for name, direction in library[master]["pins"].items() if direction == "output"][0]
        pins_out.append((new_name, output, ["new", new_net]))
        for input_pin in library[master]["inputs"]:
            pins_out.append((new_name, input_pin, realize(pins[input_pin][0])))
        return made[net]

    for name in new_registers:
        master, pins = synthesis.instances[name]
        if master not in scan_twin:
            raise SystemExit("patch: register %s of %s has no scan twin" % (name, master))
        cells.append((name, scan_twin[master]))
    sinks = []
    clocks = []
    for name, bit_pin, net in changed:
        reference = realize(net)
        if name in new_registers:
            pins_out.append((name, bit_pin, reference))
        else:
            sinks.append((name, bit_pin, reference))
    for name in new_registers:
        master, pins = synthesis.instances[name]
        clock_key = synthesis_key[pins["CLK"][0]]
        if clock_key not in by_key:
            raise SystemExit("patch: the clock of %s is not in the layout" % name)
        used.add(clock_key)
        clocks.append((name, clock_key))
        for pin, bits in pins.items():
            if library[master]["pins"].get(pin) == "output" and bits:
                pins_out.append((name, pin, ["register", name, pin, bits[0]]))

    # Write the patch for the layout script
    def quoted(text):
        return "{" + text + "}"

    with open(arguments.out, "w") as handle:
        handle.write("# Functional patch, written by flow/scripts/patch_cones.py\n")
        handle.write("# layout %s\n# synthesis %s\n" % (arguments.layout, arguments.synthesis))
        handle.write("set patch_cells {\n")
        for name, master in cells:
            handle.write("  {%s %s}\n" % (quoted(name), master))
        handle.write("}\nset patch_pins {\n")
        for name, pin, reference in pins_out:
            handle.write("  {%s %s {%s}}\n" % (quoted(name), quoted(pin), " ".join(quoted(str(part)) for part in reference)))
        handle.write("}\nset patch_sinks {\n")
        for name, pin, reference in sinks:
            handle.write("  {%s %s {%s}}\n" % (quoted(name), quoted(pin), " ".join(quoted(str(part)) for part in reference)))
        handle.write("}\nset patch_clocks {\n")
        for name, key in clocks:
            handle.write("  {%s %d}\n" % (quoted(name), key))
        handle.write("}\nset patch_nets {\n")
        for key in sorted(used):
            handle.write("  %d {%s}\n" % (key, " ".join(quoted(net) for net in sorted(by_key[key]))))
        handle.write("}\n")
    logic = len(cells) - len(new_registers)
    print("patch: %d cells to add (%d registers, %d logic), %d existing inputs to reconnect, %d layout nets reused"
          % (len(cells), len(new_registers), logic, len(sinks), len(used)), flush=True)
    for name, pin, reference in sinks:
        print("patch: reconnect %s/%s" % (name, pin))


if __name__ == "__main__":
    main()
