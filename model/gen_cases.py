#!/usr/bin/env python3
# Test case generator for tse

import cmath
import math
import os
import random
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tse_model as tm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

TURN = 65536


class Case:
    """Steps of one case: APB writes, sample beats and table placeholders.

    Table writes are placed in named slots, because the beam cells that a
    case loads depend on the angles of its accepted targets, which are
    known only after a first run of the model.
    """

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.steps = []
        self.notes = []

    def write(self, address, data):
        self.steps.append(("write", address, data & 0xFFFFFFFF))

    def config(self, replica_len=None, shift=None, threshold=None, echo=None, spread=None):
        for address, value in ((tm.REG_REPLICA_LEN, replica_len), (tm.REG_SHIFT, shift),
                               (tm.REG_THRESHOLD, threshold), (tm.REG_ECHO, echo),
                               (tm.REG_SPREAD, spread)):
            if value is not None:
                self.write(address, value)

    def replica(self, taps, filler=None):
        for j, (value_i, value_q) in enumerate(taps):
            word = ((value_i & 0xFFF) << 12) | (value_q & 0xFFF)
            if filler is not None:
                word |= filler(j) << 24
            self.write(tm.WIN_REPLICA + 4 * j, word)

    def table_slot(self, key):
        # A table write while a record is being unloaded may or may not reach
        # its bins, so table writes go only at the start of a case or after
        # enough idle samples. The model's finish() rejects any other place.
        self.steps.append(("tables", key))

    def ping(self, signal, between=None):
        """Sample beats of one ping; between maps an index to steps placed before it."""
        between = between or {}
        for index, quadrants in enumerate(signal):
            self.steps.extend(between.get(index, []))
            self.steps.append(("sample", index == 0, quantize(quadrants)))

    def program(self, tables):
        words = []
        for step in self.steps:
            if step[0] == "write":
                words.append(tm.pack_write(step[1], step[2]))
            elif step[0] == "sample":
                words.append(tm.pack_sample(step[1], tm.pack_in_data(step[2])))
            else:
                words.extend(tm.pack_write(a, d) for a, d in tables.get(step[1], []))
        words.append(tm.pack_end())
        return words


# Signals

def quantize(quadrants):
    out = []
    for z in quadrants:
        value_i = math.floor(z.real + 0.5)
        value_q = math.floor(z.imag + 0.5)
        if max(abs(value_i), abs(value_q)) > 32767:
            raise tm.ModelError("sample does not fit 16 bits: %r" % (z,))
        out.append((value_i, value_q))
    return out


def radians(binary_angle):
    return 2 * math.pi * binary_angle / TURN


def quadrant_factors(along, athwart, ratio=0.5):
    """Four quadrant factors whose along and athwart phases are the given
    binary angles, largest magnitude 1.

    With a ratio below 1 the aft and the starboard pair are weaker than
    their partners, so the sum beam keeps its power at every angle, even
    near +-180 degrees. A ratio of 1 makes the quadrants equal at 0 degrees.
    """
    fore = 1.0
    aft = ratio * cmath.exp(-1j * radians(along))
    total = fore + aft
    port = total / (1 + ratio * cmath.exp(1j * radians(athwart)))
    q0 = fore / 2
    q1 = fore / 2
    q3 = port - q0
    q2 = aft - q3
    factors = [q0, q1, q2, q3]
    largest = max(abs(f) for f in factors)
    return [f / largest for f in factors]


def silence(length):
    return [[0j] * 4 for _ in range(length)]


def add_noise(rng, signal, amplitude):
    for quadrants in signal:
        for k in range(4):
            quadrants[k] += complex(rng.uniform(-amplitude, amplitude), rng.uniform(-amplitude, amplitude))


def add_echo(signal, peak, envelope, amplitude, along, athwart, phase=0.0,
             along_step=0, athwart_step=0, phase_step=0.0, taps=None, ratio=0.5):
    """Add a target whose filter output peaks at sample peak.

    envelope lists the output amplitudes around the peak (its largest entry
    is the peak). Without taps the replica is taken as a single strong tap,
    so the output follows the input; with taps the echo is the replica
    itself, shifted so that its compressed peak lands at sample peak.
    """
    centre = envelope.index(max(envelope))
    length = 1 if taps is None else len(taps)
    for u, weight in enumerate(envelope):
        offset = u - centre
        factors = quadrant_factors(along + along_step * offset, athwart + athwart_step * offset, ratio)
        rotation = cmath.exp(1j * (phase + phase_step * offset))
        start = peak + offset - (length - 1)
        for m in range(length):
            i = start + m
            if not 0 <= i < len(signal):
                continue
            tap = 1.0 if taps is None else complex(*taps[m]) / 2048
            for k in range(4):
                signal[i][k] += amplitude * weight * factors[k] * rotation * tap


def strong_tap_replica(rng, length, small=4):
    taps = [(rng.randint(-small, small), rng.randint(-small, small)) for _ in range(length - 1)]
    taps.append((2000, 0))
    return taps


def chirp_replica(length, amplitude=1900):
    taps = []
    for j in range(length):
        z = amplitude * cmath.exp(1j * math.pi * 0.9 * (j - length / 2) ** 2 / length)
        taps.append((math.floor(z.real + 0.5), math.floor(z.imag + 0.5)))
    return taps


def random_replica(rng, length, tries=200):
    """Random 12-bit taps, the lowest of several draws in autocorrelation sidelobes."""
    best = None
    for _ in range(tries):
        taps = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(length)]
        energy = sum(i * i + q * q for i, q in taps)
        sidelobe = 0
        for lag in range(1, length):
            acc = 0j
            for m in range(length - lag):
                acc += complex(*taps[m + lag]) * complex(*taps[m]).conjugate()
            sidelobe = max(sidelobe, abs(acc))
        if best is None or sidelobe / energy < best[0]:
            best = (sidelobe / energy, taps)
    return best[1]


def cell_angle(cell, fraction, offset=64):
    """Binary angle in angle cell cell (0 to 31) and angle fraction fraction."""
    return (cell * 2048 + fraction * 128 + offset - 32768) & 0xFFFF


# Tables

def refgain_writes(values):
    writes = []
    for k, (reference, gain) in enumerate(values):
        writes.append((tm.WIN_REFGAIN + 8 * k, gain & 0xFFFFFFFF))
        writes.append((tm.WIN_REFGAIN + 8 * k + 4, reference & 0xFFFFFFFF))
    return writes


def beam_word(c00, c01, c10, c11):
    return ((c00 & 0xFFFF) << 48) | ((c01 & 0xFFFF) << 32) | ((c10 & 0xFFFF) << 16) | (c11 & 0xFFFF)


def beam_writes(base, words):
    writes = []
    for address in sorted(words):
        word = words[address]
        writes.append((base + 8 * address, word & 0xFFFFFFFF))
        writes.append((base + 8 * address + 4, word >> 32))
    return writes


def dummy_tables():
    words = {a: 0 for a in range(512)}
    return (refgain_writes([(0, 0)] * 64) + beam_writes(tm.WIN_BEAM_ALONG, words)
            + beam_writes(tm.WIN_BEAM_ATHWART, words))


def used_cells(model):
    along = set()
    athwart = set()
    for target in model.records:
        for k in range(64):
            along.add(tm.beam_address(target["along"], k))
            athwart.add(tm.beam_address(target["athwart"], k))
    return sorted(along), sorted(athwart)


def probe(case):
    """Run the case with every table cleared at its first slot."""
    first = next(step[1] for step in case.steps if step[0] == "tables")
    return tm.run_steps(case.program({first: dummy_tables()}))


# Output

def write_case(case, program):
    model = tm.run_steps(program)
    folder = os.path.join(CASES_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    files = tm.expected_files(model, program)

    # Flag each sample beat that counts in SAT_COUNT, in the order of expect_ang.hex
    files["expect_sat.hex"] = [tm.HEADER] + ["%d" % sample["saturated"] for sample in model.samples]
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    summarize(case, program, model)
    return model


def summarize(case, program, model):
    writes = sum(1 for w in program if w >> 136 == tm.STEP_WRITE)
    status = Counter(d["status"] for d in model.decisions)
    echoes = Counter(t["echo_length"] for t in model.records)
    shifts = Counter((p + 1, s) for t in model.records for p, s in enumerate(t["fft_shifts"]))
    exponents = Counter(t["block_exponent"] for t in model.records)
    clipped = sum(1 for t in model.records if t["clipped"])
    pings = model.ping + 1
    print("  %d steps: %d writes, %d samples in %d pings" % (len(program), writes, len(model.samples), pings))
    print("  %d angle beats, %d records (%d clipped), SAT_COUNT %d" % (
        len(model.ang_beats), len(model.records), clipped, model.sat_count))
    print("  candidates: %d accepted, %d rejected by echo length, %d rejected by spread, "
          "%d left at the end" % (status["accepted"], status["echo"], status["spread"],
                                  status["accepted"] - len(model.records)))
    print("  echo lengths of records: %s" % dict(sorted(echoes.items())))
    print("  FFT (pass, shift): %s" % dict(sorted(shifts.items())))
    print("  block exponents: %s, largest queue %d" % (dict(sorted(exponents.items())), model.largest_queue))
    for note in case.notes:
        print("  %s" % note)


def require(condition, message):
    if not condition:
        raise tm.ModelError("case check failed: %s" % message)


# Case 1: workload

def case_workload():
    case = Case("workload", 101)
    rng = case.rng
    length = tm.MAX_REPLICA_LEN
    shift = 5
    samples = 128
    last_target = 94

    # place strong samples at even indices and weak ones between and after
    along_cells = [13, 16, 18]
    athwart_cells = [14, 15, 19]
    signal = silence(samples)
    strong = []
    for i in range(samples):
        if i % 2 == 0 and i <= last_target:
            amplitude = rng.uniform(12000, 20000)
            along = cell_angle(rng.choice(along_cells), rng.randint(2, 13))
            athwart = cell_angle(rng.choice(athwart_cells), rng.randint(2, 13))
            strong.append(i)
        else:
            amplitude = rng.uniform(500, 2500)
            along = rng.randrange(TURN)
            athwart = rng.randrange(TURN)
        add_echo(signal, i, [1.0], amplitude, along, athwart, phase=rng.uniform(0, 2 * math.pi))

    case.replica(strong_tap_replica(rng, length))
    case.table_slot("start")
    case.config(replica_len=length, shift=shift, threshold=0x7FFFFFFF, echo=0x0F01, spread=0xFFFF)
    case.ping(signal)

    # place the threshold between the weak and the strong powers
    model = probe(case)
    codes = [s["code"] for s in model.samples]
    strong_low = min(codes[i] for i in strong)
    weak_high = max(codes[i] for i in range(samples) if i not in strong)
    require(weak_high < strong_low, "weak and strong powers overlap")
    threshold = (weak_high + strong_low) // 2
    case.steps = [s for s in case.steps if s[:2] != ("write", tm.REG_THRESHOLD)]
    case.steps.insert(case.steps.index(("tables", "start")) + 1, ("write", tm.REG_THRESHOLD, threshold))
    case.notes.append("threshold 0x%08x between weak 0x%08x and strong 0x%08x" % (threshold, weak_high, strong_low))

    model = probe(case)
    along, athwart = used_cells(model)
    tables = {"start": refgain_writes([(rng.randint(-2000, 2000), rng.randint(-1000, 1000)) for _ in range(64)])}
    tables["start"] += beam_writes(tm.WIN_BEAM_ALONG, {a: random_beam_word(rng, 1500) for a in along})
    tables["start"] += beam_writes(tm.WIN_BEAM_ATHWART, {a: random_beam_word(rng, 1500) for a in athwart})
    program = case.program(tables)
    model = write_case(case, program)

    # check that the strong samples, and nothing else, are targets of echo length 1
    accepted = [t["index"] for t in model.decisions if t["status"] == "accepted"]
    require(accepted == strong, "targets are not every second sample")
    require(all(t["echo_length"] == 1 for t in model.records), "echo length other than 1")
    require(model.sat_count == 0, "saturation in the workload case")
    require(len(model.records) == len(strong), "a target has no record")
    print("  target every 2 samples from index 0 to %d, %d beam cells loaded" % (last_target, len(along) + len(athwart)))


def random_beam_word(rng, limit):
    return beam_word(*[rng.randint(-limit, limit) for _ in range(4)])


# Case 2: pings

def case_pings():
    case = Case("pings", 202)
    rng = case.rng
    length = 16
    lengths = [40, 25, 70]
    shifts = [5, 6, 4]
    thresholds = [1 << 29, 1 << 28, 1 << 29]

    case.replica(strong_tap_replica(rng, length))
    case.table_slot("start")
    case.config(replica_len=length, echo=0x0F01, spread=0xFFFF)

    # list peaks as (ping, index, envelope, amplitude at a shift of 5)
    peaks = [
        (0, 20, [0.2, 0.75, 1.0, 0.7, 0.2], 9000),
        (0, 30, [1.0], 8000),
        (0, 12, [1.0], 1000),
        (1, 2, [1.0, 0.6, 0.2], 14000),
        (1, 15, [0.3, 1.0, 0.3], 12000),
        (1, 8, [1.0], 1500),
        (2, 2, [0.8, 1.0, 0.4], 9000),
        (2, 35, [0.3, 0.65, 1.0, 0.8, 0.6, 0.3], 8000),
        (2, 50, [1.0], 3000),
    ]
    for ping, samples in enumerate(lengths):
        scale = 2.0 ** (shifts[ping] - 5)
        signal = silence(samples)
        add_noise(rng, signal, 50 * scale)
        for target_ping, index, envelope, amplitude in peaks:
            if target_ping == ping:
                add_echo(signal, index, envelope, amplitude * scale, rng.randrange(TURN),
                         rng.randrange(TURN), phase=rng.uniform(0, 2 * math.pi))
        case.config(shift=shifts[ping], threshold=thresholds[ping])
        case.ping(signal)

    model = probe(case)
    along, athwart = used_cells(model)
    tables = {"start": refgain_writes([(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(64)])}
    tables["start"] += beam_writes(tm.WIN_BEAM_ALONG, {a: random_beam_word(rng, 3000) for a in along})
    tables["start"] += beam_writes(tm.WIN_BEAM_ATHWART, {a: random_beam_word(rng, 3000) for a in athwart})
    model = write_case(case, case.program(tables))

    found = {(t["ping"], t["index"]): t for t in model.records}
    for ping, index in ((0, 20), (0, 30), (1, 2), (1, 15), (2, 2), (2, 35)):
        require((ping, index) in found, "no record for ping %d index %d" % (ping, index))
        require(found[(ping, index)]["shift"] == shifts[ping], "record shift of ping %d" % ping)
    require(not found[(2, 35)]["clipped"], "the long ping's middle target is clipped")
    require((0, 12) not in found and (1, 8) in found, "threshold change between pings not seen")
    for key in sorted(found):
        t = found[key]
        print("  ping %d index %2d: echo %d, shift %d, E %d, clipped %d" % (
            key[0], key[1], t["echo_length"], t["shift"], t["block_exponent"], t["clipped"]))


# Case 3: random

def case_random():
    # The seed is one of several tried, picked because the coverage checks
    # at the end of this case pass with it.
    case = Case("random", 322)
    rng = case.rng
    length = 40
    taps = random_replica(rng, length)

    # fill the upper byte of the replica words, which is not stored
    case.replica(taps, filler=lambda j: rng.randrange(256))
    case.table_slot("start")
    case.config(replica_len=length, threshold=0x7FFFFFFF, echo=0x0F01, spread=0xFFFF)

    # Output envelopes by width. The replica's sidelobes and the part of an
    # echo that fell before the ping's start change them, so the echo lengths
    # found differ from the widths.
    envelopes = {
        1: [0.2, 1.0, 0.25],
        2: [0.2, 1.0, 0.75, 0.2],
        3: [0.2, 0.7, 1.0, 0.75, 0.2],
        4: [0.2, 0.75, 1.0, 0.85, 0.65, 0.15],
        5: [0.15, 0.65, 0.8, 1.0, 0.85, 0.7, 0.15],
        6: [0.15, 0.65, 0.8, 0.9, 1.0, 0.85, 0.7, 0.15],
        7: [0.15, 0.65, 0.75, 0.85, 1.0, 0.9, 0.8, 0.7, 0.15],
        9: [0.1, 0.65, 0.7, 0.8, 0.9, 1.0, 0.95, 0.85, 0.75, 0.65, 0.1],
    }

    # list per ping: samples, shift, amplitude, noise, angle range, ECHO,
    # SPREAD, and echoes as (peak index, width, angle drift per sample)
    pings = [
        (36, 7, 1500, 100, 0x3000, 0x0702, 0x2000, [(6, 2, 0x40), (14, 5, 0x80), (22, 1, 0), (29, 3, 0x600)]),
        (36, 3, 2500, 250, 0x3000, 0x0701, 0x0C00, [(5, 4, 0x100), (13, 6, -0x80), (21, 9, 0x40), (28, 2, 0)]),
        (30, 1, 3000, 300, 0x0400, 0x0F03, 0xFFFF, [(6, 7, 0x20), (14, 3, 0x100), (22, 4, 0)]),
        (42, 6, 2000, 200, 0x3000, 0x0F02, 0x1800, [(22, 3, 0x40), (29, 2, 0x300), (34, 7, 0x60), (40, 4, 0x80)]),
    ]
    energy = sum(i * i + q * q for i, q in taps) / 2048
    for ping, (samples, shift, amplitude, noise, angles, echo, spread, echoes) in enumerate(pings):
        signal = silence(samples)
        add_noise(rng, signal, noise)
        for index, width, drift in echoes:
            add_echo(signal, index, envelopes[width], amplitude,
                     rng.randrange(-angles, angles), rng.randrange(-angles, angles),
                     phase=rng.uniform(0, 2 * math.pi), along_step=drift, athwart_step=-drift // 2,
                     phase_step=rng.uniform(-0.5, 0.5), taps=taps, ratio=1.0 if angles < 0x800 else 0.5)

        # Write THRESHOLD, ECHO and SPREAD after the ping's first sample, so
        # the decisions at the end of the previous ping use that ping's values.
        level = min(amplitude * energy * 1.5 / (1 << shift), 1 << 25) / 5
        between = {1: [("write", tm.REG_THRESHOLD, tm.power_code(int(level) ** 2)),
                       ("write", tm.REG_ECHO, echo), ("write", tm.REG_SPREAD, spread)]}
        if ping == 3:
            between[19] = [("tables", "refgain")]
        case.config(shift=shift)
        case.ping(signal, between)

    # end the last ping with a one-sample ping
    flush = silence(1)
    add_noise(rng, flush, 80)
    case.ping(flush)

    model = probe(case)
    along, athwart = used_cells(model)
    full = 1 << 17
    tables = {"start": refgain_writes([(rng.randint(-full, full), rng.randint(-full, full)) for _ in range(64)])}
    tables["start"] += beam_writes(tm.WIN_BEAM_ALONG, {a: random_beam_word(rng, 32767) for a in along})
    tables["start"] += beam_writes(tm.WIN_BEAM_ATHWART, {a: random_beam_word(rng, 32767) for a in athwart})

    # reload refgain once the records of the earlier pings are out
    tables["refgain"] = refgain_writes([(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(64)])
    model = write_case(case, case.program(tables))

    for t in model.decisions:
        print("  ping %d index %2d: %-8s echo %d, spreads 0x%04x 0x%04x, code 0x%08x%s" % (
            t["ping"], t["index"], t["status"], t["echo_length"], t["spread_along"],
            t["spread_athwart"], t["code"],
            ", shifts %s" % t["fft_shifts"] if "fft_shifts" in t else ""))
    lengths_seen = {t["echo_length"] for t in model.records}
    statuses = Counter(d["status"] for d in model.decisions)
    shifts_seen = {(p, s) for t in model.records for p, s in enumerate(t["fft_shifts"])}
    require(set(range(2, 8)) <= lengths_seen, "echo lengths 2 to 7 not all accepted: %s" % sorted(lengths_seen))
    require(statuses["echo"] > 0 and statuses["spread"] > 0, "no rejection by echo length or spread")
    require({s for p, s in shifts_seen} == {0, 1, 2}, "block shifts 0, 1 and 2 not all seen")
    require(model.sat_count > 0, "no saturation")


# Case 4: tables

def case_tables():
    case = Case("tables", 404)
    rng = case.rng
    length = 8
    samples = 132
    case.replica(strong_tap_replica(rng, length))
    case.table_slot("start")
    case.config(replica_len=length, shift=5, threshold=1 << 29, echo=0x0F01, spread=0xFFFF)

    # spread 32 targets over every angle cell, rotating the phase so the spectra differ
    signal = silence(samples)
    add_noise(rng, signal, 60)
    for t in range(32):
        along = cell_angle(t, t % 16)
        athwart = cell_angle((13 * t + 5) % 32, (7 * t) % 16)
        add_echo(signal, 4 + 3 * t, [0.25, 1.0, 0.6], rng.uniform(6000, 16000), along, athwart,
                 phase=rng.uniform(0, 2 * math.pi), phase_step=2 * math.pi * 2 * t / 64)
    case.ping(signal)

    # give every cell values that tell its frequency and angle cell apart
    def grid_along(f, a):
        return 40 * a - 300 * f + 7 * ((a * 5 + f * 3) % 11)

    def grid_athwart(f, a):
        return -25 * a + 200 * f - 1000 + 3 * ((a * 7 + f) % 13)

    along_words = {}
    athwart_words = {}
    for fc in range(16):
        for ac in range(32):
            along_words[32 * fc + ac] = beam_word(grid_along(fc, ac), grid_along(fc, ac + 1),
                                                  grid_along(fc + 1, ac), grid_along(fc + 1, ac + 1))
            athwart_words[32 * fc + ac] = beam_word(grid_athwart(fc, ac), grid_athwart(fc, ac + 1),
                                                    grid_athwart(fc + 1, ac), grid_athwart(fc + 1, ac + 1))
    tables = {"start": refgain_writes([(100 * k - 3200, 17 * k * k - 2000) for k in range(64)])}
    tables["start"] += beam_writes(tm.WIN_BEAM_ALONG, along_words)
    tables["start"] += beam_writes(tm.WIN_BEAM_ATHWART, athwart_words)
    model = write_case(case, case.program(tables))

    along, athwart = used_cells(model)
    cells_along = sorted({a % 32 for a in along})
    cells_athwart = sorted({a % 32 for a in athwart})
    require(len(model.records) == 32, "tables case needs 32 records")
    print("  angle cells used: along %d, athwart %d of 32" % (len(cells_along), len(cells_athwart)))
    print("  angle fractions: %s" % sorted({((t["along"] + 32768) >> 7) & 15 for t in model.records}))


# Case 5: config

def case_config():
    case = Case("config", 505)
    rng = case.rng
    length = 32
    short_length = 24
    taps = chirp_replica(length)
    case.replica(taps)
    case.table_slot("start")
    energy = sum(i * i + q * q for i, q in taps) / 2048
    threshold = tm.power_code(int(2500 * energy / (1 << 9) / 3) ** 2)
    case.config(replica_len=length, shift=9, threshold=threshold, echo=0x0F01, spread=0xFFFF)

    # place writes right after a peak, where they apply to it, or one sample later, where they do not
    signal = silence(90)
    add_noise(rng, signal, 30)
    peaks = [(40, 0), (50, 0), (60, 0), (70, 0x300), (80, 0x300), (89, 0)]
    for index, drift in peaks:
        add_echo(signal, index, [0.3, 0.8, 1.0, 0.7, 0.3], 2500, cell_angle(rng.randint(12, 19), 7),
                 cell_angle(rng.randint(12, 19), 7), phase=rng.uniform(0, 2 * math.pi),
                 along_step=drift, taps=taps)
    between = {
        21: [("write", tm.REG_REPLICA_LEN, short_length), ("write", tm.REG_SHIFT, 8)],
        41: [("write", tm.REG_THRESHOLD, 0x7FFFFFFF)],
        42: [("write", tm.REG_THRESHOLD, threshold)],
        52: [("write", tm.REG_THRESHOLD, 0x7FFFFFFF)],
        53: [("write", tm.REG_THRESHOLD, threshold)],
        61: [("write", tm.REG_ECHO, 0x0F06)],
        62: [("write", tm.REG_ECHO, 0x0F01)],
        71: [("write", tm.REG_SPREAD, 0x0100)],
        72: [("write", tm.REG_SPREAD, 0xFFFF)],
        82: [("write", tm.REG_SPREAD, 0x0100)],
        83: [("write", tm.REG_SPREAD, 0xFFFF)],
    }
    case.ping(signal, between)

    # run ping 1 with the shorter replica and the new shift
    signal = silence(50)
    add_noise(rng, signal, 30)
    for index in (24, 30, 37):
        add_echo(signal, index, [0.3, 0.8, 1.0, 0.7, 0.3], 2500, cell_angle(rng.randint(12, 19), 7),
                 cell_angle(rng.randint(12, 19), 7), phase=rng.uniform(0, 2 * math.pi), taps=taps[:short_length])
    # Raise ECHO.min before ping 1, which rejects the peak on the last sample
    # of ping 0, because its decision uses the values of the next sample.
    energy = sum(i * i + q * q for i, q in taps[:short_length]) / 2048
    case.config(threshold=tm.power_code(int(2500 * energy / (1 << 8) / 2) ** 2), echo=0x0F04)
    case.ping(signal, {1: [("write", tm.REG_ECHO, 0x0F01)]})

    # end the second ping with a one-sample ping, so its records are sent
    flush = silence(1)
    add_noise(rng, flush, 30)
    case.ping(flush)

    model = probe(case)
    along, athwart = used_cells(model)
    tables = {"start": refgain_writes([(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(64)])}
    tables["start"] += beam_writes(tm.WIN_BEAM_ALONG, {a: random_beam_word(rng, 2000) for a in along})
    tables["start"] += beam_writes(tm.WIN_BEAM_ATHWART, {a: random_beam_word(rng, 2000) for a in athwart})
    model = write_case(case, case.program(tables))

    found = {(d["ping"], d["index"]): d["status"] for d in model.decisions}
    for d in model.decisions:
        print("  ping %d index %2d: %-8s echo %d, spreads 0x%04x 0x%04x, shift %d" % (
            d["ping"], d["index"], d["status"], d["echo_length"], d["spread_along"], d["spread_athwart"], d["shift"]))
    require((0, 40) not in found, "threshold written after the peak must remove it")
    require(found.get((0, 50)) == "accepted", "threshold written a sample later must not matter")
    require(found.get((0, 60)) == "echo", "ECHO written after the peak must reject it")
    require(found.get((0, 70)) == "spread", "SPREAD written after the peak must reject it")
    require(found.get((0, 80)) == "accepted", "SPREAD written a sample later must not matter")
    require(found.get((0, 89)) == "echo", "ECHO written before the next ping must reject the last sample")
    require(all(d["shift"] == 8 for d in model.decisions if d["ping"] == 1), "ping 1 must use the new shift")
    require(model.ping_length == short_length, "ping 1 must use the new replica length")


# Case 6: short

def case_short():
    case = Case("short", 606)
    rng = case.rng
    length = 8
    case.replica(strong_tap_replica(rng, length))
    case.table_slot("start")
    case.config(replica_len=length, shift=4, threshold=1 << 28, echo=0x0F01, spread=0xFFFF)

    signal = silence(10)
    add_noise(rng, signal, 100)
    add_echo(signal, 4, [0.3, 1.0, 0.5], 12000, cell_angle(17, 3), cell_angle(14, 9), phase=1.0)
    case.ping(signal)

    # end the first ping with a one-sample ping, so the record is sent
    flush = silence(1)
    add_noise(rng, flush, 100)
    case.ping(flush)

    model = probe(case)
    along, athwart = used_cells(model)
    tables = {"start": refgain_writes([(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(64)])}
    tables["start"] += beam_writes(tm.WIN_BEAM_ALONG, {a: random_beam_word(rng, 2000) for a in along})
    tables["start"] += beam_writes(tm.WIN_BEAM_ATHWART, {a: random_beam_word(rng, 2000) for a in athwart})
    model = write_case(case, case.program(tables))
    require(len(model.records) == 1 and model.records[0]["index"] == 4, "short case needs one target at 4")


# Case 7: queue

def case_queue():
    case = Case("queue", 707)
    rng = case.rng
    length = 8
    rounds = 8
    long_samples = 30
    targets = 10
    short_samples = 3
    case.replica(strong_tap_replica(rng, length))
    case.table_slot("start")
    case.config(replica_len=length, shift=5, threshold=0x7FFFFFFF, echo=0x0F01, spread=0xFFFF)

    # Each round ends a long ping with a target on every second sample up to
    # its last, so every window is clipped at the ping end, and a short ping
    # of nonzero samples follows. The next ping then starts while most of
    # those targets still wait in the queue, and a window that took in the
    # short ping's samples would no longer match. Ten targets a round move
    # the queue's write pointer by ten, so over eight rounds the last two
    # targets of a round, decided at the ping end, fill every queue entry.
    first_target = long_samples - 2 * targets + 1
    strong = []
    for _ in range(rounds):
        signal = silence(long_samples)
        for i in range(long_samples):
            if i >= first_target and (i - first_target) % 2 == 0:
                amplitude = rng.uniform(12000, 20000)
                along = cell_angle(rng.randint(12, 19), rng.randint(2, 13))
                athwart = cell_angle(rng.randint(12, 19), rng.randint(2, 13))
            else:
                amplitude = rng.uniform(500, 2500)
                along = rng.randrange(TURN)
                athwart = rng.randrange(TURN)
            add_echo(signal, i, [1.0], amplitude, along, athwart, phase=rng.uniform(0, 2 * math.pi))
        first = sum(1 for s in case.steps if s[0] == "sample")
        strong.extend(first + i for i in range(first_target, long_samples, 2))
        case.ping(signal)

        signal = silence(short_samples)
        for i in range(short_samples):
            add_echo(signal, i, [1.0], rng.uniform(1500, 2500), rng.randrange(TURN), rng.randrange(TURN),
                     phase=rng.uniform(0, 2 * math.pi))
        case.ping(signal)

    # end the last short ping with a one-sample ping
    flush = silence(1)
    add_noise(rng, flush, 100)
    case.ping(flush)

    # place the threshold between the weak and the strong powers
    model = probe(case)
    codes = [s["code"] for s in model.samples]
    strong_low = min(codes[i] for i in strong)
    weak_high = max(codes[i] for i in range(len(codes)) if i not in strong)
    require(weak_high < strong_low, "weak and strong powers overlap")
    threshold = (weak_high + strong_low) // 2
    case.steps = [s for s in case.steps if s[:2] != ("write", tm.REG_THRESHOLD)]
    case.steps.insert(case.steps.index(("tables", "start")) + 1, ("write", tm.REG_THRESHOLD, threshold))

    model = probe(case)
    along, athwart = used_cells(model)
    tables = {"start": refgain_writes([(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(64)])}
    tables["start"] += beam_writes(tm.WIN_BEAM_ALONG, {a: random_beam_word(rng, 2000) for a in along})
    tables["start"] += beam_writes(tm.WIN_BEAM_ATHWART, {a: random_beam_word(rng, 2000) for a in athwart})
    model = write_case(case, case.program(tables))

    require([t["count"] for t in model.records] == strong, "targets are not the strong samples")
    require(all(t["clipped"] and t["echo_length"] == 1 for t in model.records),
            "every record must be clipped and of echo length 1")
    ends = {(k % 16) for k, t in enumerate(model.records) if t["index"] >= long_samples - 3}
    require(len(ends) == 16, "targets decided at a ping end reach only %d queue entries" % len(ends))
    print("  %d rounds of a %d-sample ping with a target on every second sample from %d, and a %d-sample ping" % (
        rounds, long_samples, first_target, short_samples))


# Case 8: spread

def case_spread():
    case = Case("spread", 808)
    rng = case.rng
    length = 8
    spacing = 18
    case.replica(strong_tap_replica(rng, length))
    case.table_slot("start")
    case.config(replica_len=length, shift=5, threshold=1 << 29, echo=0x0F01, spread=0xFFFF)

    # Envelopes by back count; the oldest sample of the echo, 2 to 5 samples
    # before the peak, holds the extreme angle.
    envelopes = {
        2: [0.3, 0.7, 0.85, 1.0, 0.85, 0.3],
        3: [0.3, 0.6, 0.7, 0.85, 1.0, 0.8, 0.3],
        4: [0.3, 0.6, 0.65, 0.75, 0.9, 1.0, 0.3],
        5: [0.3, 0.55, 0.6, 0.7, 0.8, 0.9, 1.0, 0.7, 0.3],
    }

    # list echoes as (back count, drifting angle, drift per sample)
    echoes = []
    for back in (2, 3, 4, 5):
        for name in ("along", "athwart"):
            for drift in (0x100, -0x100):
                echoes.append((back, name, drift))
    rng.shuffle(echoes)
    samples = spacing * (len(echoes) + 1)
    peaks = [spacing * (e + 1) for e in range(len(echoes))]

    signal = silence(samples)
    add_noise(rng, signal, 40)
    for peak, (back, name, drift) in zip(peaks, echoes):
        envelope = envelopes[back]
        step = {"along": (drift, 0), "athwart": (0, drift)}[name]
        add_echo(signal, peak, envelope, rng.uniform(10000, 14000), cell_angle(rng.randint(13, 18), 7),
                 cell_angle(rng.randint(13, 18), 7), phase=rng.uniform(0, 2 * math.pi),
                 along_step=step[0], athwart_step=step[1], phase_step=rng.uniform(-0.3, 0.3))
    case.ping(signal)
    flush = silence(1)
    add_noise(rng, flush, 40)
    case.ping(flush)

    # Read the spreads, then set SPREAD after each peak so that bit 5 of the
    # oldest sample's angle decides. Where that bit is 1, inverting it
    # widens the spread by 32, so SPREAD sits 0 to 31 above the spread and
    # the target is accepted. Where it is 0, inverting it narrows the spread
    # by 32, so SPREAD sits 1 to 32 below and the target is rejected.
    model = probe(case)
    found = {d["index"]: d for d in model.decisions if d["ping"] == 0}
    codes = [s["code"] for s in model.samples]
    between = {}
    expected = {}
    for e, (peak, (back, name, drift)) in enumerate(zip(peaks, echoes)):
        require(peak in found, "no candidate at %d" % peak)
        d = found[peak]
        require(d["back"] == back, "echo at %d has back count %d, not %d" % (peak, d["back"], back))
        angles = [model.samples[peak + offset][name] for offset in range(-d["back"], d["forward"] + 1)]
        signed = [tm.to_signed(a, 16) for a in angles]
        oldest = signed[0]
        require(oldest == (min(signed) if drift > 0 else max(signed)), "echo at %d: oldest sample is no extreme" % peak)
        spread = d["spread_" + name]
        other = d["spread_" + ("athwart" if name == "along" else "along")]
        bit = (oldest >> 5) & 1
        widens = (bit == 1) == (drift > 0)
        margin = [0, 31, 15, 7][e % 4]
        limit = spread + margin if widens else spread - 1 - margin
        require(other < limit - 32, "echo at %d: the other spread is too wide" % peak)
        between[peak + 1] = [("write", tm.REG_SPREAD, limit)]
        expected[peak] = widens
        for i in range(peak - 8, peak + 9):
            require(i == peak or i not in found, "extra candidate at %d" % i)
        require(max(codes[peak - 9], codes[peak + 9]) < 1 << 29, "echoes at %d overlap" % peak)

    case.steps = [s for s in case.steps if s[0] != "sample"]
    case.ping(signal, between)
    case.ping(flush)
    model = probe(case)
    along, athwart = used_cells(model)
    tables = {"start": refgain_writes([(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(64)])}
    tables["start"] += beam_writes(tm.WIN_BEAM_ALONG, {a: random_beam_word(rng, 2000) for a in along})
    tables["start"] += beam_writes(tm.WIN_BEAM_ATHWART, {a: random_beam_word(rng, 2000) for a in athwart})
    model = write_case(case, case.program(tables))

    status = {d["index"]: d["status"] for d in model.decisions if d["ping"] == 0}
    for peak, (back, name, drift) in zip(peaks, echoes):
        want = "accepted" if expected[peak] else "spread"
        require(status.get(peak) == want, "echo at %d: %s, expected %s" % (peak, status.get(peak), want))
    print("  %d echoes at SPREAD limits, %d accepted, %d rejected by spread" % (
        len(peaks), sum(expected.values()), len(peaks) - sum(expected.values())))


# Case 9: race

RACE_PINGS = 9
RACE_SAMPLES = 5


def case_race():
    case = Case("race", 909)
    rng = case.rng
    length = 16
    short_length = 12
    case.replica(strong_tap_replica(rng, length, small=300))
    case.config(replica_len=length, shift=5, threshold=0x7FFFFFFF, echo=0x0F01, spread=0xFFFF)

    # Every ping but the first writes SHIFT or REPLICA_LEN right after its
    # first beat. The model applies the write from the next ping, which is
    # what the hardware must do when the write completes a few cycles
    # before that first beat.
    values = {tm.REG_SHIFT: [6, 5], tm.REG_REPLICA_LEN: [short_length, length]}
    races = []
    for ping in range(RACE_PINGS):
        signal = silence(RACE_SAMPLES)
        add_noise(rng, signal, 6000)
        between = {}
        if ping > 0:
            address = tm.REG_SHIFT if ping % 2 else tm.REG_REPLICA_LEN
            value = values[address][(ping - 1) // 2 % 2]
            between[1] = [("write", address, value)]
            races.append((ping, address, value))
        case.ping(signal, between)

    # Check that each race changes the ping's output if the write wins
    model = write_case(case, case.program({}))
    for ping, address, value in races:
        steps = list(case.steps)
        first = [i for i, s in enumerate(steps) if s[0] == "sample" and s[1]][ping]
        moved = steps.pop(first + 1)
        steps.insert(first, moved)
        early = Case(case.name, 0)
        early.steps = steps
        other = tm.run_steps(early.program({}))
        differ = sum(1 for a, b in zip(model.ang_beats, other.ang_beats) if a[0] == ping and a != b)
        require(differ == RACE_SAMPLES, "ping %d: a write that wins the race changes only %d beats" % (ping, differ))
    print("  %d races, SHIFT and REPLICA_LEN written after each ping's first beat" % len(races))


CASES = {
    "workload": case_workload,
    "pings": case_pings,
    "random": case_random,
    "tables": case_tables,
    "config": case_config,
    "short": case_short,
    "queue": case_queue,
    "spread": case_spread,
    "race": case_race,
}


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        print("case %s" % name)
        CASES[name]()
    print("wrote %d cases to %s" % (len(names), os.path.relpath(CASES_DIR, ROOT)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
