#!/usr/bin/env python3
# Case generator of tse_mac2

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


def rerun(program, max_len=None, replica=None):
    """Rerun the model with another clamp or other replica words."""
    saved = tm.MAX_REPLICA_LEN
    try:
        if max_len is not None:
            tm.MAX_REPLICA_LEN = max_len
        words = list(program)
        if replica is not None:
            words = [w for w in words if not (w >> 136 == tm.STEP_WRITE
                                              and ((w >> 32) & 0xFFFF) - tm.WIN_REPLICA in range(0, 4 * 512))]
            writes = [tm.pack_write(tm.WIN_REPLICA + 4 * j, word) for j, word in sorted(replica.items())]
            words = writes + words
        return tm.run_steps(words)
    finally:
        tm.MAX_REPLICA_LEN = saved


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


CASES = {
    "workload": case_workload,
    "taps224": case_taps224,
    "clamp": case_clamp,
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
