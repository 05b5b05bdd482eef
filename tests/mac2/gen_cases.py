#!/usr/bin/env python3
# Case generator of tse_mac2

import math
import os
import sys

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODEL_DIR = os.path.join(ROOT, "build", "mac2", "source", "model")
sys.path.insert(0, MODEL_DIR)
if not os.path.exists(os.path.join(MODEL_DIR, "gen_cases.py")):
    sys.exit("gen_cases: no %s, run make mac2-source first" % os.path.relpath(MODEL_DIR, ROOT))

import gen_cases as gen  # noqa: E402
import tse_model as tm  # noqa: E402

gen.CASES_DIR = os.path.join(ROOT, "tests", "mac2", "cases")
FULL = 224


def require(condition, message):
    gen.require(condition, message)


def ping_beats(model, ping):
    return [beat for beat in model.ang_beats if beat[0] == ping]


def rerun(program, max_len=None, replica=None, matched_filter=None, model_class=None):
    """Rerun the model with another clamp, replica words, filter or model class."""
    saved = (tm.MAX_REPLICA_LEN, tm.matched_filter, tm.TseModel)
    try:
        if max_len is not None:
            tm.MAX_REPLICA_LEN = max_len
        if matched_filter is not None:
            tm.matched_filter = matched_filter
        if model_class is not None:
            tm.TseModel = model_class
        words = list(program)
        if replica is not None:
            words = [w for w in words if not (w >> 136 == tm.STEP_WRITE
                                              and ((w >> 32) & 0xFFFF) - tm.WIN_REPLICA in range(0, 4 * 512))]
            writes = [tm.pack_write(tm.WIN_REPLICA + 4 * j, word) for j, word in sorted(replica.items())]
            words = writes + words
        return tm.run_steps(words)
    finally:
        tm.MAX_REPLICA_LEN, tm.matched_filter, tm.TseModel = saved


def replica_words(program):
    words = {}
    for w in program:
        address = (w >> 32) & 0xFFFF
        if w >> 136 == tm.STEP_WRITE and tm.WIN_REPLICA <= address < tm.WIN_REPLICA + 4 * 512:
            words[(address - tm.WIN_REPLICA) >> 2] = w & 0xFFFFFF
    return words


def random_taps(rng, count):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(count)]


def noise_ping(rng, samples, amplitude):
    signal = gen.silence(samples)
    gen.add_noise(rng, signal, amplitude)
    return signal


# Workload at 224 taps

def case_workload():
    require(tm.MAX_REPLICA_LEN == FULL and tm.N_MAC == 2,
            "the model in %s is not the two-lane one" % os.path.relpath(MODEL_DIR, ROOT))
    gen.case_workload()


# Every tap of the full replica

TAPS224_SAMPLES = [520, 12]


def case_taps224():
    case = gen.Case("taps224", 2241)
    rng = case.rng

    # Load random taps, 16 of them above the replica
    case.replica(random_taps(rng, FULL + 16))
    case.config(replica_len=FULL, shift=7, threshold=0x7FFFFFFF, echo=0x0F01, spread=0xFFFF)

    # Fill the filter and wrap the 512-sample history in a long ping, then start a short one
    for samples in TAPS224_SAMPLES:
        case.ping(noise_ping(rng, samples, 7000))
    program = case.program({})
    model = gen.write_case(case, program)
    require(model.sat_count == 0, "saturation in the taps224 case")
    require(model.ping_length == FULL, "the case does not run at %d taps" % FULL)

    # Flip taps at the ends and at the lane boundary
    words = replica_words(program)
    for tap in (0, 1, 110, 111, 112, 113, 222, 223):
        changed = dict(words)
        changed[tap] = words[tap] ^ 0x800800
        other = rerun(program, replica=changed)
        first = FULL - 1 - tap
        for ping, samples in enumerate(TAPS224_SAMPLES):
            differ = [a[1] for a, b in zip(ping_beats(model, ping), ping_beats(other, ping)) if a != b]
            if first < samples:
                require(differ[:1] == [first], "tap %d: first changed beat of ping %d at %s, expected %d"
                        % (tap, ping, differ[:1], first))
            else:
                require(differ == [], "tap %d changes ping %d, whose samples can't reach it" % (tap, ping))

    # Shorten and lengthen the filter by one tap
    for length in (FULL - 1, FULL + 1):
        other = rerun([w if not (w >> 136 == tm.STEP_WRITE and (w >> 32) & 0xFFFF == tm.REG_REPLICA_LEN)
                       else tm.pack_write(tm.REG_REPLICA_LEN, length) for w in program], max_len=FULL + 1)
        same = sum(1 for a, b in zip(model.ang_beats, other.ang_beats) if a == b)
        require(same == 0, "L = %d leaves %d beats the same" % (length, same))
    print("  taps 0, 1, 110 to 113, 222 and 223 each turn beats from the index where they are first reached;"
          " L = 223 or 225 turns every beat")


# REPLICA_LEN above 224 taps

CLAMP_WRITES = [0x0E1, 0x1FF, 0x0E0, 0x100, 0x0DF, 0xFFFFFFFF, 0x2E0, 0x2E1, 0x1C0]
CLAMP_SAMPLES = 12


def case_clamp():
    case = gen.Case("clamp", 2242)
    rng = case.rng

    # Load all 512 taps, so that a longer filter reads known values
    case.replica(random_taps(rng, 512))
    case.config(replica_len=FULL, shift=3, threshold=0x7FFFFFFF, echo=0x0F01, spread=0xFFFF)
    for value in CLAMP_WRITES:
        case.write(tm.REG_REPLICA_LEN, value)
        case.ping(noise_ping(rng, CLAMP_SAMPLES, 6000))
    program = case.program({})
    model = gen.write_case(case, program)
    require(model.sat_count == 0, "saturation in the clamp case")

    # Compare with an unclamped filter and with a clamp at 223 taps
    unclamped = rerun(program, max_len=511)
    short = rerun(program, max_len=FULL - 1)
    for ping, value in enumerate(CLAMP_WRITES):
        length = value & 0x1FF
        ours = ping_beats(model, ping)
        theirs = ping_beats(unclamped, ping)
        require(len(ours) == CLAMP_SAMPLES, "ping %d has %d beats" % (ping, len(ours)))
        if length > FULL:
            require(all(a != b for a, b in zip(ours, theirs)),
                    "ping %d (REPLICA_LEN 0x%x): an unclamped filter gives some same beats" % (ping, value))
        else:
            require(ours == theirs, "ping %d below the maximum differs unclamped" % ping)
        if length >= FULL:
            require(all(a != b for a, b in zip(ours, ping_beats(short, ping))),
                    "ping %d (REPLICA_LEN 0x%x): a clamp at %d taps gives some same beats" % (ping, value, FULL - 1))
    print("  REPLICA_LEN %s, %d samples a ping; pings above 224 differ from an unclamped filter,"
          " pings from 224 up from a clamp at 223" % (
        ", ".join("0x%x" % v for v in CLAMP_WRITES), CLAMP_SAMPLES))


# Target records at 224 taps

FILTER = tm.matched_filter
RECORDS224_PEAKS = [(60, [1.0]), (236, [0.6, 1.0, 0.5]), (258, [1.0]), (279, [0.4, 1.0]),
                    (301, [1.0, 0.7]), (322, [0.5, 1.0, 0.8, 0.4])]
RECORDS224_SAMPLES = 360


def lane_fault(lane, slot):
    """Matched filter in which one lane drops the taps of one slot."""
    def faulty(history, taps, length):
        kept = [(0, 0) if j % 2 == slot else tap for j, tap in enumerate(taps)]
        good = FILTER(history, taps, length)
        bad = FILTER(history, kept, length)
        return [bad[k] if k % 2 == lane else good[k] for k in range(4)]
    return faulty


def record_keys(model):
    return {(t["count"], tuple(t["beats"])) for t in model.records}


def kept_records(model, other):
    return len(record_keys(model) & record_keys(other))


def table_program(case, rng, limit):
    """Program with random words in every table cell, so that any angle reads a known cell."""
    tables = {"start": gen.refgain_writes([(rng.randint(-2000, 2000), rng.randint(-1000, 1000))
                                           for _ in range(64)])}
    for base in (tm.WIN_BEAM_ALONG, tm.WIN_BEAM_ATHWART):
        tables["start"] += gen.beam_writes(base, {a: gen.random_beam_word(rng, limit) for a in range(512)})
    return case.program(tables)


def case_records224():
    case = gen.Case("records224", 2243)
    rng = case.rng
    taps = gen.chirp_replica(FULL)

    # Load a chirp on all 224 taps and send its echoes
    # The first echo starts before the ping, so only the upper taps meet it.
    case.replica(taps)
    case.table_slot("start")
    case.config(replica_len=FULL, shift=9, threshold=0x7FFFFFFF, echo=0x0F01, spread=0xFFFF)
    signal = gen.silence(RECORDS224_SAMPLES)
    gen.add_noise(rng, signal, 300)
    for peak, envelope in RECORDS224_PEAKS:
        gen.add_echo(signal, peak, envelope, rng.uniform(2500, 4000), rng.randrange(gen.TURN),
                     rng.randrange(gen.TURN), phase=rng.uniform(0, 2 * math.pi), taps=taps)
    case.ping(signal)

    # Place the threshold between the noise and the weakest echo
    model = gen.probe(case)
    codes = [s["code"] for s in model.samples]
    weakest = min(codes[peak] for peak, _ in RECORDS224_PEAKS)
    noise = max(codes[:40])
    require(noise < weakest, "noise reaches the weakest echo")
    threshold = (noise + weakest) // 2
    case.steps = [s for s in case.steps if s[:2] != ("write", tm.REG_THRESHOLD)]
    case.steps.insert(case.steps.index(("tables", "start")) + 1, ("write", tm.REG_THRESHOLD, threshold))
    case.notes.append("threshold 0x%08x between noise 0x%08x and the weakest echo 0x%08x"
                      % (threshold, noise, weakest))

    program = table_program(case, rng, 1500)
    model = gen.write_case(case, program)
    require(model.sat_count == 0, "saturation in the records224 case")
    require(model.ping_length == FULL, "the case does not run at %d taps" % FULL)
    indices = sorted({t["index"] for t in model.records})
    require(all(any(abs(i - peak) <= 2 for i in indices) for peak, _ in RECORDS224_PEAKS),
            "an echo has no record near its peak (records at %s)" % indices)
    total = len(model.records)

    # Drop the taps of one slot in one lane
    for lane in (0, 1):
        for slot in (0, 1):
            other = rerun(program, matched_filter=lane_fault(lane, slot))
            kept = kept_records(model, other)
            require(kept == 0, "lane %d without its slot %d taps keeps %d of %d records"
                    % (lane, slot, kept, total))

    # Negate the even, odd, lower and upper taps
    words = replica_words(program)
    groups = [("even taps", range(0, FULL, 2)), ("odd taps", range(1, FULL, 2)),
              ("taps 0 to 111", range(0, FULL // 2)), ("taps 112 to 223", range(FULL // 2, FULL))]
    for label, group in groups:
        changed = dict(words)
        for tap in group:
            value_i, value_q = tm.to_signed(words[tap] >> 12, 12), tm.to_signed(words[tap], 12)
            changed[tap] = ((-value_i & 0xFFF) << 12) | (-value_q & 0xFFF)
        other = record_keys(rerun(program, replica=changed))

        # A record whose window ends before the ping reaches the group can't change
        reach = FULL - 1 - max(group)
        for target in model.records:
            same = (target["count"], tuple(target["beats"])) in other
            if target["index"] + tm.WINDOW_AFTER >= reach:
                require(not same, "%s negated keep the record at index %d" % (label, target["index"]))
            else:
                require(same, "%s negated change the record at index %d, which can't reach them"
                        % (label, target["index"]))
    print("  %d records at indices %s; each lane without either slot, and the even, odd, lower"
          " or upper taps negated, change every record that reaches them"
          % (total, ", ".join(map(str, indices))))


# SHIFT above 16

SHIFT_WRITES = [0x11, 0x1F, 0x10, 0xFFFFFFF8]
SHIFT_SAMPLES = 80


class UnclampedShift(tm.TseModel):
    """Model that applies SHIFT as written, above 16 too."""

    @property
    def ping_shift(self):
        return self._ping_shift

    # The model stores min(SHIFT, 16) at each ping's first beat, so the setter puts the written value back.
    @ping_shift.setter
    def ping_shift(self, value):
        self._ping_shift = self.registers[tm.REG_SHIFT] if value == 16 else value


def case_shift_clamp():
    case = gen.Case("shift_clamp", 2244)
    rng = case.rng
    taps = gen.chirp_replica(FULL)

    # Send one strong echo a ping after each SHIFT write
    case.replica(taps)
    case.table_slot("start")
    case.config(replica_len=FULL, threshold=1 << 25, echo=0x0F01, spread=0xFFFF)
    for value in SHIFT_WRITES:
        case.write(tm.REG_SHIFT, value)
        signal = gen.silence(SHIFT_SAMPLES)
        gen.add_noise(rng, signal, 100)
        gen.add_echo(signal, 40, [0.5, 1.0, 0.7], 28000, rng.randrange(gen.TURN), rng.randrange(gen.TURN),
                     phase=rng.uniform(0, 2 * math.pi), taps=taps)
        case.ping(signal)
    program = table_program(case, rng, 1500)
    model = gen.write_case(case, program)
    require(model.sat_count == 0, "saturation in the shift_clamp case")

    # Check a record in each ping, carrying the applied shift
    for ping, value in enumerate(SHIFT_WRITES):
        found = [t for t in model.records if t["ping"] == ping]
        require(found, "ping %d (SHIFT 0x%x) has no record" % (ping, value))
        require(all(t["shift"] == min(value & 0x1F, 16) for t in found),
                "ping %d records a shift other than %d" % (ping, min(value & 0x1F, 16)))
        require(all(t["index"] >= 30 for t in found), "ping %d has a record in its noise" % ping)

    # Compare with SHIFT written as 16 and with an unclamped shift
    at16 = rerun([tm.pack_write(tm.REG_SHIFT, 16)
                  if w >> 136 == tm.STEP_WRITE and (w >> 32) & 0xFFFF == tm.REG_SHIFT else w for w in program])
    require(at16.ang_beats == model.ang_beats and record_keys(at16) == record_keys(model),
            "SHIFT written as 16 gives other results")
    unclamped = rerun(program, model_class=UnclampedShift)
    for ping, value in enumerate(SHIFT_WRITES):
        ours = ping_beats(model, ping)
        theirs = ping_beats(unclamped, ping)
        records = {(t["count"], tuple(t["beats"])) for t in model.records if t["ping"] == ping}
        require(len(ours) == SHIFT_SAMPLES, "ping %d has %d beats" % (ping, len(ours)))
        if value & 0x1F > 16:
            require(all(a != b for a, b in zip(ours, theirs)),
                    "ping %d (SHIFT 0x%x): an unclamped shift gives some same beats" % (ping, value))
            require(not records & record_keys(unclamped),
                    "ping %d (SHIFT 0x%x): an unclamped shift gives some same records" % (ping, value))
        else:
            require(ours == theirs, "ping %d at SHIFT 16 differs unclamped" % ping)
    print("  SHIFT %s, %d samples a ping; every beat and record above 16 differs from an unclamped"
          " shift, and the case equals one with SHIFT written as 16" % (
              ", ".join("0x%x" % v for v in SHIFT_WRITES), SHIFT_SAMPLES))


CASES = {
    "workload": case_workload,
    "taps224": case_taps224,
    "clamp": case_clamp,
    "records224": case_records224,
    "shift_clamp": case_shift_clamp,
}


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        if name not in CASES:
            sys.exit("gen_cases: no case %s (cases: %s)" % (name, " ".join(CASES)))
        print("case %s" % name)
        CASES[name]()
    print("wrote %d cases to %s" % (len(names), os.path.relpath(gen.CASES_DIR, ROOT)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
