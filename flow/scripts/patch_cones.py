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


# Witnesses of a difference
# Random patterns rarely reach a read at one address, so each changed input
# of a start cell gets a solver model of its difference, and the local
# signatures below draw patterns around those models.
def witnesses(library, keys, work, netlists, pairs, jobs):
    prover = Prover(library, keys, work)
    terms = []
    for (new_net, old_net) in pairs:
        terms.append((prover.cone(netlists[0][0], "new", netlists[0][1], new_net),
                      prover.cone(netlists[1][0], "old", netlists[1][1], old_net)))
    definitions = "\n".join(prover.lines) + "\n"
    models = []
    for start in range(0, len(terms), jobs):
        processes = []
        for index in range(start, min(start + jobs, len(terms))):
            path = os.path.join(work, "witness_%d.smt2" % index)
            with open(path, "w") as handle:
                handle.write(definitions)
                handle.write("(assert (not (= %s %s)))\n(check-sat)\n(get-model)\n" % terms[index])
            processes.append(subprocess.Popen(["z3", "-t:10000", path], stdout=subprocess.PIPE, text=True))
        for process in processes:
            output = process.communicate()[0]
            model = {}
            if output.split()[:1] == ["sat"]:
                for name, value in re.findall(r"\(define-fun leaf_(\d+) \(\) Bool\s+(true|false)\)", output):
                    model[int(name)] = 1 if value == "true" else 0
            models.append(model)
    return models


MODEL_BITS = 64
RANDOM_BITS = 1024


class LocalSignatures(Signatures):
    def __init__(self, library, keys, models):
        super().__init__(library, keys)
        self.models = models
        self.mask = (1 << (RANDOM_BITS + MODEL_BITS * len(models))) - 1

    # Each model's patterns flip every leaf of the model with odds of 1 in 16
    def leaf(self, key):
        if key not in self.leaves:
            generator = random.Random("local " + repr(self.keys.key_of[key]))
            value = 0
            for _ in range(RANDOM_BITS // BLOCK):
                value = (value << BLOCK) | biased_word(generator)
            for model in self.models:
                word = generator.getrandbits(MODEL_BITS)
                if key in model:
                    flips = word
                    for _ in range(3):
                        flips &= generator.getrandbits(MODEL_BITS)
                    word = (((1 << MODEL_BITS) - 1) if model[key] else 0) ^ flips
                value = (value << MODEL_BITS) | word
            self.leaves[key] = value
        return self.leaves[key]


# Signatures of the old netlist with some registers read from their twins
class Remapped:
    def __init__(self, base, remap):
        self.base = base
        self.remap = remap
        self.library = base.library
        self.compiled = base.compiled
        self.leaves = {}

    def leaf(self, key):
        return self.base.leaf(self.remap.get(key, key))

    def function(self, master):
        return self.base.function(master)

    of = Signatures.of


# Copies of cones from both netlists into BLIF, for the proofs of a join
class Blif:
    def __init__(self, library, sweeper):
        self.library = library
        self.sweeper = sweeper
        self.leaves = set()

    def cone(self, side, net, lines, names, substitute=None):
        netlist, keys_memo, prefix = side[:3]
        leaf_map = side[3] if len(side) > 3 else {}
        tag = (prefix, net)
        if tag in names:
            return names[tag]
        if substitute is not None and net in substitute:
            other_side, other_net, invert = substitute[net]
            inner = self.cone(other_side, other_net, lines, names)
            if invert:
                name = "%s_i%d" % (prefix, len(names))
                lines.append(".names %s %s\n0 1" % (inner, name))
            else:
                name = inner
            names[tag] = name
            return name
        if net in ("CONST0", "CONST1"):
            name = "const_" + net[5]
            if ("const", name) not in names:
                lines.append(".names %s" % name + ("\n1" if net == "CONST1" else ""))
                names[("const", name)] = name
            names[tag] = name
            return name
        leaf = None
        if net not in netlist.driver or netlist.driver[net][0] == "port":
            leaf = keys_memo[net]
        else:
            instance, pin = netlist.driver[net]
            master, pins = netlist.instances[instance]
            kind = self.library[master]["kind"]
            if kind in ("tie0", "tie1"):
                names[tag] = self.cone(side, "CONST" + kind[3], lines, names)
                return names[tag]
            if kind in ("register", "gate", "macro"):
                leaf = keys_memo[net]
            elif kind == "buffer":
                names[tag] = self.cone(side, pins["A"][0], lines, names, substitute)
                return names[tag]
        if leaf is not None:
            names[tag] = "leaf_%d" % leaf_map.get(leaf, leaf)
            self.leaves.add(names[tag])
            return names[tag]
        inputs = [self.cone(side, pins[pin][0], lines, names, substitute) for pin in self.library[master]["inputs"]]
        name = "%s_n%d" % (prefix, len(names))
        names[tag] = name
        lines.append(".names %s %s" % (" ".join(inputs), name))
        lines.extend(self.sweeper.cover(master))
        return name

    def equal(self, work, tag, first, second):
        """True if ABC proves the outputs of two lists of (lines, output) builders equal."""
        paths = []
        texts = []
        for builders in (first, second):
            lines = []
            names = {}
            outputs = []
            for index, build in enumerate(builders):
                source = build(lines, names)
                lines.append(".names %s out_%d\n1 1" % (source, index))
                outputs.append("out_%d" % index)
            texts.append((lines, outputs))
        for (lines, outputs), side in zip(texts, ("a", "b")):
            path = os.path.join(work, "join_%s_%s.blif" % (tag, side))
            with open(path, "w") as handle:
                handle.write(".model cones\n.inputs %s\n.outputs %s\n" % (" ".join(sorted(self.leaves)), " ".join(outputs)))
                handle.write("\n".join(lines) + "\n.end\n")
            paths.append(path)
        answer = subprocess.run(["yosys-abc", "-c", "cec %s %s" % tuple(paths)], capture_output=True, text=True,
                                timeout=1800)
        if "Networks are equivalent" in answer.stdout:
            return True
        if "NOT EQUIVALENT" in answer.stdout or "are not equivalent" in answer.stdout:
            return False
        raise SystemExit("patch: the equivalence check gave no verdict (%s)" % answer.stdout[-300:])


# Join cells: the old next state, the term pins, the output, and the cover
# of the old next state followed by the terms
JOIN_MASTERS = {"or": ("sg13g2_or2_1", "A", ["B"], "X", "1- 1\n-1 1"),
                "andnot": ("sg13g2_nor2b_1", "B_N", ["A"], "Y", "10 1"),
                "xor": ("sg13g2_xor2_1", "A", ["B"], "X", "10 1\n01 1"),
                "or_and": ("sg13g2_a21o_1", "B1", ["A1", "A2"], "X", "1-- 1\n-11 1")}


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
    parser.add_argument("--twins", help="new register, the start register whose uses it takes over, bit offset")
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
        if name in new_registers:
            pins_out.append((name, bit_pin, realize(net)))
    register_set = set(new_registers)
    starts = [(name, bit_pin, net, layout.pin_net(name, bit_pin)) for name, bit_pin, net in changed
              if name not in new_registers]

    # Count the cells that a copy of a net's cone would add
    def copy_cost(net, seen):
        key = synthesis_key[net]
        if key not in by_key and net in proven:
            key = proven[net]
        if key in by_key or net in made or net in seen:
            return 0
        seen.add(net)
        if net not in synthesis.driver or synthesis.driver[net][0] == "port":
            return float("inf")
        instance, pin = synthesis.driver[net]
        master, pins = synthesis.instances[instance]
        kind = library[master]["kind"]
        if kind == "register":
            return 0 if instance in register_set else float("inf")
        if kind == "buffer":
            return copy_cost(pins["A"][0], seen)
        if kind not in ("logic", "inverter"):
            return float("inf")
        return 1 + sum(copy_cost(pins[input_pin][0], seen) for input_pin in library[master]["inputs"])

    # Count the start cells that die once a layout net loses every load
    layout_output = {}
    for net, (instance, pin) in layout.driver.items():
        if instance != "port":
            layout_output[instance] = net

    def dying(roots):
        left = {}
        dead = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net not in layout.driver or layout.driver[net][0] == "port":
                continue
            instance = layout.driver[net][0]
            master, pins = layout.instances[instance]
            if instance in dead or library[master]["kind"] not in ("logic", "inverter", "buffer"):
                continue
            dead.add(instance)
            for input_pin in library[master]["inputs"]:
                source = pins[input_pin][0]
                left[source] = left.get(source, len(layout.loads[source])) - 1
                if left[source] == 0:
                    stack.append(source)
        return dead

    # Cone of a net, down to registers, ports, macros and gates
    def cone_of(netlist, roots, limit):
        seen = set()
        stack = list(roots)
        while stack and len(seen) <= limit:
            net = stack.pop()
            if net in seen or net.startswith("CONST") or net not in netlist.driver:
                continue
            seen.add(net)
            instance, pin = netlist.driver[net]
            if instance == "port":
                continue
            master, pins = netlist.instances[instance]
            if library[master]["kind"] in ("logic", "inverter", "buffer"):
                stack.extend(pins[input_pin][0] for input_pin in library[master]["inputs"])
        return seen

    # Local signatures around a model of each difference
    models = witnesses(library, keys, prover.work, ((synthesis, synthesis_key), (layout, layout_key)),
                       [(net, old) for name, bit_pin, net, old in starts], arguments.jobs)
    local = LocalSignatures(library, keys, models)
    new_memo = {}
    old_memo = {}

    def new_value(net):
        return local.of(synthesis, new_memo, synthesis_key, net) & local.mask

    def old_value(net):
        return local.of(layout, old_memo, layout_key, net) & local.mask
    print("patch: %d of %d differences at start cells have a solver model" %
          (sum(1 for model in models if model), len(models)), flush=True)


    # Twins: a new register and the start register whose uses it takes over
    remap = {}
    twins = {}
    if arguments.twins:
        rules = []
        with open(arguments.twins) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if words:
                    rules.append((words[0], words[1], int(words[2])))
        old_by_stem = {}
        for instance in layout.instances:
            old_by_stem[instance.split("$")[0]] = instance
        for instance in new_registers:
            stem = instance.split("$")[0]
            for new_prefix, old_prefix, offset in rules:
                match = re.match(re.escape(new_prefix) + r"\[(\d+)\]$", stem)
                if not match:
                    continue
                twin = old_by_stem.get("%s[%d]" % (old_prefix, int(match.group(1)) - offset))
                if twin is None:
                    raise SystemExit("patch: %s has no twin %s[%d]" % (instance, old_prefix, int(match.group(1)) - offset))
                twins[instance] = twin
                for pin, bits in synthesis.instances[instance][1].items():
                    if library[synthesis.instances[instance][0]]["pins"].get(pin) == "output" and bits:
                        if pin in layout.instances[twin][1] and layout.instances[twin][1][pin]:
                            old_key = keys.intern(("register", twin, pin))
                            remap[old_key] = (keys.intern(("register", instance, pin)), bits[0])
        print("patch: %d new registers have a twin" % len(twins), flush=True)
    remap_keys = {key: new_key for key, (new_key, bit) in remap.items()}
    remapped = Remapped(local, remap_keys)
    remap_memo = {}
    remap_side = (layout, layout_key, "remap", remap_keys)

    def remapped_value(net):
        return remapped.of(layout, remap_memo, layout_key, net) & local.mask

    touched_memo = {}

    def remap_touched(net):
        if net in touched_memo:
            return touched_memo[net]
        touched_memo[net] = False
        result = False
        if net in layout_key and layout_key[net] in remap_keys:
            result = True
        elif net in layout.driver and layout.driver[net][0] != "port":
            master, pins = layout.instances[layout.driver[net][0]]
            if library[master]["kind"] in ("logic", "inverter", "buffer"):
                result = any(remap_touched(pins[input_pin][0]) for input_pin in library[master]["inputs"])
        touched_memo[net] = result
        return result

    def remap_cells(net, seen=None):
        seen = set() if seen is None else seen
        if net in seen or not remap_touched(net) or layout_key.get(net) in remap_keys:
            return seen
        instance = layout.driver[net][0]
        master, pins = layout.instances[instance]
        if library[master]["kind"] != "buffer":
            seen.add(net)
        for input_pin in library[master]["inputs"]:
            remap_cells(pins[input_pin][0], seen)
        return seen

    remap_made = {}

    def realize_remapped(net):
        if not remap_touched(net):
            used.add(layout_key[net])
            return ["old", layout_key[net]]
        if layout_key.get(net) in remap_keys:
            return realize(remap[layout_key[net]][1])
        if net in remap_made:
            return remap_made[net]
        instance = layout.driver[net][0]
        master, pins = layout.instances[instance]
        if library[master]["kind"] == "buffer":
            remap_made[net] = realize_remapped(pins["A"][0])
            return remap_made[net]
        new_name = "rev2_%d" % len(cells)
        reference = ["new", "rev2_net_%d" % len(cells)]
        cells.append((new_name, master))
        remap_made[net] = reference
        output = [pin for pin, direction in library[master]["pins"].items() if direction == "output"][0]
        pins_out.append((new_name, output, reference))
        for input_pin in library[master]["inputs"]:
            pins_out.append((new_name, input_pin, realize_remapped(pins[input_pin][0])))
        return reference

    # Whether every register, gate, macro or port that a net reaches is this input
    def feeds_only(net, end):
        seen = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, pin in layout.loads[current]:
                if instance == "port":
                    return False
                if library[layout.instances[instance][0]]["kind"] in ("logic", "inverter", "buffer"):
                    output = layout_output[instance]
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
                        if len(seen) > 2000:
                            return False
                elif (instance, pin) != end:
                    return False
        return True
    blif = Blif(library, sweeper)
    new_keys = set(synthesis_key.values())

    def add_inverter(reference):
        inverter = "rev2_%d" % len(cells)
        output = ["new", "rev2_net_%d" % len(cells)]
        cells.append((inverter, "sg13g2_inv_1"))
        pins_out.append((inverter, "A", reference))
        pins_out.append((inverter, "Y", output))
        return output
    new_side = (synthesis, synthesis_key, "new")
    old_side = (layout, layout_key, "old")
    settled = set()
    joins = 0
    dies = 0
    for index, (name, bit_pin, net, old) in enumerate(starts):
        if (name, bit_pin) in settled:
            continue
        mask = local.mask
        target = new_value(net)
        before = old_value(old)
        whole = copy_cost(net, set())
        choices = [(whole + (len(dying([old])) if len(layout.loads[old]) == 1 else 0), "copy", None)]

        # Join a term at the output
        # The term is a net of the new cone, or a new register bit AND such a
        # net, which one AND-OR cell joins.
        terms = [term for term in cone_of(synthesis, [net], 20000) if term != net]
        fresh = [term for term in terms if synthesis.driver.get(term, ("port",))[0] in register_set]
        for term in terms:
            value = new_value(term)
            for invert in (False, True):
                term_value = (~value & mask) if invert else value
                operation = None
                if before | term_value == target:
                    operation = "or"
                elif before & ~term_value & mask == target:
                    operation = "andnot"
                elif before ^ term_value == target:
                    operation = "xor"
                if operation is not None:
                    cost = copy_cost(term, set()) + 1 + invert
                    choices.append((cost, "join", (operation, [term], invert)))
            if before | target != target:
                continue
            for bit in fresh:
                if before | (value & new_value(bit)) == target:
                    cost = copy_cost(term, set()) + 1
                    choices.append((cost, "join", ("or_and", [bit, term], False)))

        # Replace one old net of the cone
        reached_targets = {}
        for other_name, other_pin, other_net, other_old in starts:
            reached_targets[(other_name, other_pin)] = other_net
        for point in cone_of(layout, [old], 5000):
            if point not in layout.driver or layout.driver[point][0] == "port" or layout_key[point] in new_keys:
                continue
            if library[layout.instances[layout.driver[point][0]][0]]["kind"] not in ("logic", "inverter", "buffer"):
                continue
            fanout = {point}
            queue = [point]
            ends = []
            while queue and len(fanout) <= 500:
                current = queue.pop()
                for instance, pin in layout.loads[current]:
                    if instance == "port":
                        ends = None
                        break
                    kind = library[layout.instances[instance][0]]["kind"]
                    if kind in ("logic", "inverter", "buffer"):
                        output = layout_output[instance]
                        if output not in fanout:
                            fanout.add(output)
                            queue.append(output)
                    else:
                        ends.append((instance, pin, current))
                if ends is None:
                    break
            if ends is None or len(fanout) > 500:
                continue

            def forced(current, value, memo):
                if current == point:
                    return value
                if current not in fanout:
                    return old_value(current)
                if current in memo:
                    return memo[current]
                instance, pin = layout.driver[current]
                master, pins = layout.instances[instance]
                if library[master]["kind"] == "buffer":
                    result = forced(pins["A"][0], value, memo)
                else:
                    inputs = [forced(pins[input_pin][0], value, memo) for input_pin in library[master]["inputs"]]
                    result = local.function(master)(*inputs) & mask
                memo[current] = result
                return result
            low_memo = {}
            high_memo = {}
            need_high = 0
            need_low = 0
            valid = True
            for instance, pin, source in ends:
                goal = reached_targets.get((instance, pin))
                goal = new_value(goal) if goal is not None else old_value(source)
                low = forced(source, 0, low_memo)
                high = forced(source, mask, high_memo)
                care = low ^ high
                if (~care & mask) & (low ^ goal):
                    valid = False
                    break
                need_high |= care & ~(high ^ goal)
                need_low |= care & ~(low ^ goal)
            if not valid or need_high & need_low:
                continue
            care = need_high | need_low
            removed = len(dying([point]))
            for candidate in terms + [net]:
                value = new_value(candidate)
                for invert in (False, True):
                    candidate_value = (~value & mask) if invert else value
                    if candidate_value & care == need_high:
                        cost = copy_cost(candidate, set()) + invert + removed
                        choices.append((cost, "replace", (point, candidate, invert, ends)))

        # Copy part of the old cone onto the twins of its registers
        # Where a new register takes over some uses of an old one (its twin),
        # the nets of the old cone that feed only this input are copied with
        # the twin in place of the old register, chosen greedily until the
        # copy gives the new next state.
        if remap:
            order = []
            placed = set()
            stack = [(old, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    order.append(current)
                    continue
                if current in placed:
                    continue
                placed.add(current)
                stack.append((current, True))
                if current in layout.driver and layout.driver[current][0] != "port":
                    instance = layout.driver[current][0]
                    master, pins = layout.instances[instance]
                    if library[master]["kind"] in ("logic", "inverter", "buffer"):
                        for input_pin in library[master]["inputs"]:
                            if not pins[input_pin][0].startswith("CONST"):
                                stack.append((pins[input_pin][0], False))
            touched = {}
            for current in order:
                touched[current] = remap_touched(current)
            candidates = []
            for current in order:
                if not touched[current] or current == old:
                    continue
                instance = layout.driver.get(current, ("port",))[0]
                if instance == "port" or library[layout.instances[instance][0]]["kind"] not in ("logic", "inverter"):
                    continue
                if remapped_value(current) == old_value(current):
                    continue
                if remapped_value(current) == old_value(current):
                    continue
                if not feeds_only(current, (name, bit_pin)):
                    continue
                candidates.append(current)

            def evaluate(overrides):
                values = {}
                for current in order:
                    if current in overrides:
                        values[current] = overrides[current]
                        continue
                    if current not in layout.driver or layout.driver[current][0] == "port":
                        values[current] = old_value(current)
                        continue
                    instance, pin = layout.driver[current]
                    master, pins = layout.instances[instance]
                    kind = library[master]["kind"]
                    if kind not in ("logic", "inverter", "buffer"):
                        values[current] = old_value(current)
                    elif kind == "buffer":
                        values[current] = values.get(pins["A"][0], old_value(pins["A"][0]))
                    else:
                        inputs = [values[pins[input_pin][0]] if pins[input_pin][0] in values else
                                  old_value(pins[input_pin][0]) for input_pin in library[master]["inputs"]]
                        values[current] = local.function(master)(*inputs) & mask
                return values[old]
            # A net joins the cut only where its copy spoils no pattern that
            # the old cone got right, and it mends the most patterns. Nets
            # that mend as many are each tried, and the proof decides.
            cuts = {}

            def search(cut, current_value, depth):
                error = bin(current_value ^ target).count("1")
                if error == 0:
                    cuts.setdefault(frozenset(cut), dict(cut))
                    return
                if depth == 4 or len(cuts) >= 12:
                    return
                scored = []
                for current in candidates:
                    if current in cut:
                        continue
                    trial = dict(cut)
                    trial[current] = remapped_value(current)
                    value = evaluate(trial)
                    spoiled = bin((value ^ target) & ~(current_value ^ target) & mask).count("1")
                    mended = bin((current_value ^ target) & ~(value ^ target) & mask).count("1")
                    if mended and not spoiled:
                        scored.append((mended, len(remap_cells(current)), current, value))
                if not scored:
                    return
                most = max(score[0] for score in scored)
                ties = sorted((score for score in scored if score[0] == most), key=lambda score: score[1])
                if len(ties) > 4:
                    ties = [ties[0], ties[len(ties) // 3], ties[2 * len(ties) // 3], ties[-1]]
                for mended, size, current, value in reversed(ties):
                    trial = dict(cut)
                    trial[current] = remapped_value(current)
                    search(trial, value, depth + 1)
            search({}, before, 0)
            print("patch: %s/%s: %d old nets reach a twin register, %d of them feed only this input; "
                  "%d cuts give the new next state on every pattern" %
                  (name, bit_pin, sum(1 for current in order if touched[current]), len(candidates), len(cuts)),
                  flush=True)
            for cut in cuts.values():
                copied = set()
                for current in cut:
                    copied |= remap_cells(current)
                removed = len(dying(list(cut)))
                choices.append((len(copied) + removed, "remap", sorted(cut)))

        # Take the cheapest choice that the proof accepts
        choices.sort(key=lambda choice: (choice[0], ("join", "remap", "replace", "copy").index(choice[1])))
        cheapest = {}
        for cost, method, detail in choices:
            cheapest.setdefault(method, cost)
        print("patch: %s/%s: cheapest %s" % (name, bit_pin, ", ".join("%s %s cells" % (method, cost)
                                                                     for method, cost in cheapest.items())), flush=True)
        done = False
        for cost, method, detail in choices[:16]:
            if method == "copy":
                dies += len(dying([old])) if len(layout.loads[old]) == 1 else 0
                sinks.append((name, bit_pin, realize(net)))
                print("patch: %s/%s takes a copy of its cone (%s cells)" % (name, bit_pin, cost), flush=True)
                done = True
                break
            if method == "join":
                operation, term_list, invert = detail
                master, old_pin, term_pins, output_pin, cover = JOIN_MASTERS[operation]

                def joined(lines, names, term_list=term_list, invert=invert, cover=cover):
                    inputs = [blif.cone(old_side, old, lines, names)]
                    inputs += [blif.cone(new_side, term, lines, names) for term in term_list]
                    if invert:
                        lines.append(".names %s %s_inverse\n0 1" % (inputs[1], inputs[1]))
                        inputs[1] = inputs[1] + "_inverse"
                    output = "join_%d" % len(names)
                    names[("join", output)] = output
                    lines.append(".names %s %s\n%s" % (" ".join(inputs), output, cover))
                    return output
                if not blif.equal(prover.work, "%d_join" % index, [joined],
                                  [lambda lines, names: blif.cone(new_side, net, lines, names)]):
                    continue
                references = [realize(term) for term in term_list]
                if invert:
                    references[0] = add_inverter(references[0])
                join = "rev2_%d" % len(cells)
                join_net = ["new", "rev2_net_%d" % len(cells)]
                cells.append((join, master))
                used.add(layout_key[old])
                pins_out.append((join, old_pin, ["old", layout_key[old]]))
                for term_pin, reference in zip(term_pins, references):
                    pins_out.append((join, term_pin, reference))
                pins_out.append((join, output_pin, join_net))
                sinks.append((name, bit_pin, join_net))
                joins += 1
                print("patch: %s/%s keeps its cone and joins a term by %s (%s cells)" %
                      (name, bit_pin, operation, cost), flush=True)
                done = True
                break
            if method == "remap":
                cut = detail
                substitute = {point: (remap_side, point, False) for point in cut}
                if not blif.equal(prover.work, "%d_remap" % index,
                                  [lambda lines, names: blif.cone(old_side, old, lines, names, substitute)],
                                  [lambda lines, names: blif.cone(new_side, net, lines, names)]):
                    print("patch: %s/%s: copies of %s on the twin registers are not equal to the new cone" %
                          (name, bit_pin, " ".join(cut)), flush=True)
                    continue
                dies += len(dying(list(cut)))
                for point in cut:
                    reference = realize_remapped(point)
                    for instance, pin in layout.loads[point]:
                        sinks.append((instance, pin, reference))
                print("patch: %s/%s: %d nets of its cone take copies on the twin registers, %s (%s cells)" %
                      (name, bit_pin, len(cut), " ".join(cut), cost), flush=True)
                done = True
                break
            point, candidate, invert, ends = detail
            goals = []
            for instance, pin, source in ends:
                goal = reached_targets.get((instance, pin))
                goals.append((source, goal))
            substitute = {point: (new_side, candidate, invert)}
            first = [lambda lines, names, source=source: blif.cone(old_side, source, lines, names, substitute)
                     for source, goal in goals]
            second = [lambda lines, names, source=source, goal=goal:
                      blif.cone(new_side, goal, lines, names) if goal is not None else
                      blif.cone(old_side, source, lines, names)
                      for source, goal in goals]
            if not blif.equal(prover.work, "%d_replace" % index, first, second):
                continue
            dies += len(dying([point]))
            reference = realize(candidate)
            if invert:
                reference = add_inverter(reference)
            for instance, pin in layout.loads[point]:
                sinks.append((instance, pin, reference))
            for instance, pin, source in ends:
                if (instance, pin) in reached_targets:
                    settled.add((instance, pin))
            print("patch: %s/%s: net %s of its cone takes a copy of %s, which settles %d inputs (%s cells)" %
                  (name, bit_pin, point, candidate, len([1 for end in ends if (end[0], end[1]) in reached_targets]),
                   cost), flush=True)
            done = True
            break
        if not done:
            dies += len(dying([old])) if len(layout.loads[old]) == 1 else 0
            sinks.append((name, bit_pin, realize(net)))
            print("patch: %s/%s takes a copy of its cone, no cheaper join was proved" % (name, bit_pin), flush=True)
        settled.add((name, bit_pin))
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
        handle.write("}\nset patch_twins {\n")
        for name in sorted(twins):
            handle.write("  %s %s\n" % (quoted(name), quoted(twins[name])))
        handle.write("}\n")
    logic = len(cells) - len(new_registers)
    print("patch: %d cells to add (%d registers, %d logic), %d existing inputs to reconnect, %d layout nets reused, %d joins"
          % (len(cells), len(new_registers), logic, len(sinks), len(used), joins), flush=True)
    print("patch: about %d start cells lose their last load" % dies, flush=True)
    for name, pin, reference in sinks:
        print("patch: reconnect %s/%s" % (name, pin))


if __name__ == "__main__":
    main()
