diff --git a/model/README.rst b/model/README.rst
index 8e74918..e83942b 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -27,8 +27,10 @@ The self-test compares the CORDIC with ``atan2`` (within 4 units of
 (within 1.5/256), and the FFT with a floating-point DFT scaled by the block
 exponent (within 16 output units, rms 2.5). It also checks the constant
 tables against their formulas, the power code and its -6 dB level,
-hand-worked peak detector cases, the beam interpolation, and one sample
-carried through the whole model to its record.
+hand-worked peak detector cases (the two SPREAD limits at and one past
+their boundaries, and an athwartship field of 0), the ID and SPREAD register
+values, the beam interpolation, and one sample carried through the whole
+model to its record.
 
 Functions
 ---------
@@ -48,7 +50,9 @@ unsigned binary angles, complex values are ``(I, Q)`` tuples.
    * - ``power_code(P)``, ``cordic_phase(I, Q)``
      - the power code, the phase by the 16-step CORDIC
    * - ``evaluate_candidate(codes, alongs, athwarts, n, threshold, echo_min, echo_max, spread)``
-     - ``None`` if sample n of a ping is no candidate, else its status (``accepted``, ``echo`` or ``spread``), echo counts and spreads
+     - ``None`` if sample n of a ping is no candidate, else its status (``accepted``, ``echo`` or ``spread``), echo counts and spreads; ``spread`` is the 32-bit SPREAD value
+   * - ``spread_limits(spread)``
+     - the alongship and athwartship limit of a SPREAD value, with an athwartship field of 0 taking the alongship limit
    * - ``window_is_stale(p, latest)``
      - true if the target of sample count p is dropped when the latest sample in the ring is ``latest``
    * - ``fft64(window)``
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0772485..2faee86 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -846,6 +846,308 @@ def case_race():
     print("  %d races, SHIFT and REPLICA_LEN written after each ping's first beat" % len(races))
 
 
+# Case 10: limits
+
+LIMITS_SPACING = 18
+
+
+def limits_ping(rng, drifts):
+    """One ping of echoes at every LIMITS_SPACING samples, each drifting by
+    the given (along, athwart) steps per sample; returns the signal and the
+    peak indices."""
+    envelope = [0.3, 0.6, 0.7, 0.85, 1.0, 0.8, 0.3]
+    samples = LIMITS_SPACING * (len(drifts) + 1)
+    peaks = [LIMITS_SPACING * (e + 1) for e in range(len(drifts))]
+    signal = silence(samples)
+    add_noise(rng, signal, 40)
+    for peak, (along_step, athwart_step) in zip(peaks, drifts):
+        add_echo(signal, peak, envelope, rng.uniform(10000, 14000), cell_angle(rng.randint(13, 18), 7),
+                 cell_angle(rng.randint(13, 18), 7), phase=rng.uniform(0, 2 * math.pi),
+                 along_step=along_step, athwart_step=athwart_step, phase_step=rng.uniform(-0.3, 0.3))
+    return signal, peaks
+
+
+def spread_value(along_limit, athwart_field):
+    return ((athwart_field & 0xFFFF) << 16) | (along_limit & 0xFFFF)
+
+
+def case_limits():
+    case = Case("limits", 1010)
+    rng = case.rng
+    length = 8
+    case.replica(strong_tap_replica(rng, length))
+    case.table_slot("start")
+    case.config(replica_len=length, shift=5, threshold=1 << 29, echo=0x0F01, spread=0xFFFF)
+
+    # Ping 0 runs on the SPREAD value of the setup: two echoes accepted (one
+    # at each limit), one rejected by the athwartship limit alone although
+    # the alongship limit would pass it, and one rejected by the alongship
+    # limit alone.
+    first_drifts = [(0x40, 0x40), (0x40, 0x180), (0x300, 0x40), (0x200, 0x40)]
+    first_signal, first_peaks = limits_ping(rng, first_drifts)
+
+    # Ping 1 writes SPREAD after each peak, and a value that would turn the
+    # decision one sample later, which must not reach it. Each entry gives
+    # the drifts, the limits from the echo's spreads (sa, st) and whether
+    # the target is accepted.
+    wide = lambda sa, st: max(sa, st) + 0x40
+    scenarios = [
+        ("both spreads at their limits", (0x100, -0xC0), lambda sa, st: (sa, st), True),
+        ("along one over its limit", (0xC0, 0x100), lambda sa, st: (sa - 1, st), False),
+        ("athwart one over its limit", (-0x100, 0xC0), lambda sa, st: (sa, st - 1), False),
+        ("athwart limit exceeded, along limit met", (0x80, 0x100), lambda sa, st: (wide(sa, st), st - 0x21), False),
+        ("along limit exceeded, athwart limit met", (0x100, -0x80), lambda sa, st: (sa - 0x21, wide(sa, st)), False),
+        ("athwart field 0, athwart at the along limit", (0x80, 0x140), lambda sa, st: (st, 0), True),
+        ("athwart field 0, athwart one over the along limit", (-0x80, 0x140), lambda sa, st: (st - 1, 0), False),
+        ("athwart field 0, along at its limit", (0x140, 0x80), lambda sa, st: (sa, 0), True),
+        ("athwart field 0, along one over its limit", (0x140, -0x80), lambda sa, st: (sa - 1, 0), False),
+        ("athwart field 1", (0x80, 0x80), lambda sa, st: (0xFFFF, 1), False),
+    ]
+    second_signal, second_peaks = limits_ping(rng, [entry[1] for entry in scenarios])
+    flush = silence(1)
+    add_noise(rng, flush, 40)
+
+    # Read the spreads with no limit
+    case.ping(first_signal)
+    case.ping(second_signal)
+    case.ping(flush)
+    model = probe(case)
+    found = {(d["ping"], d["index"]): d for d in model.decisions}
+    for ping, peaks in ((0, first_peaks), (1, second_peaks)):
+        for peak in peaks:
+            require((ping, peak) in found, "no candidate at ping %d index %d" % (ping, peak))
+            for i in range(peak - 8, peak + 9):
+                require(i == peak or (ping, i) not in found, "extra candidate at ping %d index %d" % (ping, i))
+    spreads = lambda ping, peak: (found[(ping, peak)]["spread_along"], found[(ping, peak)]["spread_athwart"])
+
+    # Set the setup value between the spreads of ping 0
+    first = [spreads(0, peak) for peak in first_peaks]
+    along_limit = max(first[0][0], first[1][0], first[1][1], first[3][0])
+    athwart_limit = max(first[0][1], first[2][1], first[3][1])
+    require(first[2][0] > along_limit, "ping 0: echo 2 must exceed the along limit")
+    require(athwart_limit < first[1][1] <= along_limit, "ping 0: echo 1 must fall between the limits")
+    setup = spread_value(along_limit, athwart_limit)
+    index = case.steps.index(("write", tm.REG_SPREAD, 0xFFFF))
+    case.steps[index] = ("write", tm.REG_SPREAD, setup)
+    case.notes.append("setup SPREAD 0x%08x" % setup)
+    expected = {(0, first_peaks[0]): True, (0, first_peaks[1]): False, (0, first_peaks[2]): False,
+                (0, first_peaks[3]): True}
+
+    # Write the limits of each ping 1 echo after its peak
+    between = {}
+    for peak, (label, drifts, limits, accepted) in zip(second_peaks, scenarios):
+        sa, st = spreads(1, peak)
+        along, athwart = limits(sa, st)
+        require(0 < along <= 0xFFFF and 0 <= athwart <= 0xFFFF, "%s: limits out of range" % label)
+        if athwart == 0:
+            require(abs(sa - st) >= 16, "%s: spreads %d and %d are too close" % (label, sa, st))
+        value = spread_value(along, athwart)
+        contrary = 0x00010001 if accepted else 0xFFFFFFFF
+        between[peak + 1] = [("write", tm.REG_SPREAD, value)]
+        between[peak + 2] = [("write", tm.REG_SPREAD, contrary)]
+        expected[(1, peak)] = accepted
+        case.notes.append("ping 1 index %3d: spreads 0x%04x 0x%04x, SPREAD 0x%08x, %s" % (peak, sa, st, value, label))
+
+    case.steps = [s for s in case.steps if s[0] != "sample"]
+    case.ping(first_signal)
+    case.ping(second_signal, between)
+    case.ping(flush)
+    model = probe(case)
+    along, athwart = used_cells(model)
+    tables = {"start": refgain_writes([(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(64)])}
+    tables["start"] += beam_writes(tm.WIN_BEAM_ALONG, {a: random_beam_word(rng, 2000) for a in along})
+    tables["start"] += beam_writes(tm.WIN_BEAM_ATHWART, {a: random_beam_word(rng, 2000) for a in athwart})
+    model = write_case(case, case.program(tables))
+
+    status = {(d["ping"], d["index"]): d["status"] for d in model.decisions}
+    for key, accepted in sorted(expected.items()):
+        want = "accepted" if accepted else "spread"
+        require(status.get(key) == want, "ping %d index %d: %s, expected %s" % (key + (status.get(key), want)))
+    require(len(model.decisions) == len(expected), "candidates other than the echoes")
+    print("  %d echoes at the two SPREAD limits, %d accepted" % (len(expected), sum(expected.values())))
+
+
+# Cases 11 to 14: limit edges, and a short case for SPREAD writes around resets
+
+EDGES_SPACING = 10
+ECHO_ENVELOPE = [0.3, 0.6, 0.7, 0.85, 1.0, 0.8, 0.3]
+SINGLE_ENVELOPE = [0.2, 1.0, 0.2]
+PAIR_ENVELOPE = [0.3, 0.9, 1.0, 0.2]
+
+
+def edge_ping(rng, echoes):
+    """One ping with an echo every EDGES_SPACING samples; each echo is
+    (envelope, along, athwart, along_step, athwart_step). Returns the
+    signal and the peak indices."""
+    samples = EDGES_SPACING * (len(echoes) + 1)
+    peaks = [EDGES_SPACING * (e + 1) for e in range(len(echoes))]
+    signal = silence(samples)
+    add_noise(rng, signal, 40)
+    for peak, (envelope, along, athwart, along_step, athwart_step) in zip(peaks, echoes):
+        add_echo(signal, peak, envelope, rng.uniform(10000, 14000), along, athwart,
+                 phase=rng.uniform(0, 2 * math.pi), along_step=along_step, athwart_step=athwart_step,
+                 phase_step=rng.uniform(-0.3, 0.3))
+    return signal, peaks
+
+
+def edge_tables(case, rng, model):
+    along, athwart = used_cells(model)
+    tables = {"start": refgain_writes([(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(64)])}
+    tables["start"] += beam_writes(tm.WIN_BEAM_ALONG, {a: random_beam_word(rng, 2000) for a in along})
+    tables["start"] += beam_writes(tm.WIN_BEAM_ATHWART, {a: random_beam_word(rng, 2000) for a in athwart})
+    return tables
+
+
+def edge_decisions(model, peaks):
+    found = {d["index"]: d for d in model.decisions if d["ping"] == 0}
+    for peak in peaks:
+        require(peak in found, "no candidate at index %d" % peak)
+        for i in range(peak - EDGES_SPACING + 2, peak + EDGES_SPACING - 1):
+            require(i == peak or i not in found, "extra candidate at index %d" % i)
+    return found
+
+
+def case_edges(name, seed):
+    case = Case(name, seed)
+    rng = case.rng
+    length = 8
+    case.replica(strong_tap_replica(rng, length))
+    case.table_slot("start")
+    case.config(replica_len=length, shift=5, threshold=1 << 29, echo=0x0F01, spread=0xFFFFFFFF)
+
+    # Draw the angles: near 0, or near +-180 degrees with a drift through it
+    near_zero = lambda: cell_angle(rng.randint(13, 18), rng.randint(2, 13))
+    half_turn = lambda: (0x8000 + rng.randint(-0x20, 0x20)) & 0xFFFF
+    drift = lambda: rng.choice((1, -1)) * rng.randint(0x40, 0x100)
+    small = lambda: rng.choice((1, -1)) * rng.randint(0x40, 0xC0)
+    wide = lambda sa, st: (0xFFFF, 0xFFFF)
+
+    # Each entry: label, echo (envelope, along, athwart, steps), limits from
+    # the echo's spreads (sa, st), and whether the target is accepted
+    scenarios = [
+        ("along wraps, both at their limits", (ECHO_ENVELOPE, half_turn(), near_zero(), drift(), small()),
+         lambda sa, st: (sa, st), True),
+        ("along wraps, along one over its limit", (ECHO_ENVELOPE, half_turn(), near_zero(), drift(), small()),
+         lambda sa, st: (sa - 1, st), False),
+        ("athwart wraps, both at their limits", (ECHO_ENVELOPE, near_zero(), half_turn(), small(), drift()),
+         lambda sa, st: (sa, st), True),
+        ("athwart wraps, athwart one over its limit", (ECHO_ENVELOPE, near_zero(), half_turn(), small(), drift()),
+         lambda sa, st: (sa, st - 1), False),
+        ("both wrap, both at their limits", (ECHO_ENVELOPE, half_turn(), half_turn(), drift(), drift()),
+         lambda sa, st: (sa, st), True),
+        ("both wrap, athwart one over its limit, along at 0xFFFF", (ECHO_ENVELOPE, half_turn(), half_turn(),
+         drift(), drift()), lambda sa, st: (0xFFFF, st - 1), False),
+        ("athwart wraps, athwart field 0, along limit at the athwart spread",
+         (ECHO_ENVELOPE, near_zero(), half_turn(), small(), drift()), lambda sa, st: (st, 0), True),
+        ("athwart wraps, athwart field 0, along limit one under the athwart spread",
+         (ECHO_ENVELOPE, near_zero(), half_turn(), small(), drift()), lambda sa, st: (st - 1, 0), False),
+        ("both wrap, both limits 0xFFFF", (ECHO_ENVELOPE, half_turn(), half_turn(), drift(), drift()),
+         wide, True),
+        ("echo length 1, along limit 0, athwart limit 1", (SINGLE_ENVELOPE, near_zero(), near_zero(), 0, 0),
+         lambda sa, st: (0, 1), True),
+        ("echo length 2, along spread 2 over its limit of 1", (PAIR_ENVELOPE, near_zero(), near_zero(), 0, 0),
+         lambda sa, st: (1, 0xFFFF), False),
+        ("along limit 1, athwart limit 0xFFFF", (ECHO_ENVELOPE, near_zero(), near_zero(), small(), small()),
+         lambda sa, st: (1, 0xFFFF), False),
+        ("athwart limit 1, along limit 0xFFFF", (ECHO_ENVELOPE, near_zero(), near_zero(), small(), small()),
+         lambda sa, st: (0xFFFF, 1), False),
+    ]
+    rng.shuffle(scenarios)
+    echoes = [entry[1] for entry in scenarios]
+    pair = next(e for e, entry in enumerate(scenarios) if entry[1][0] is PAIR_ENVELOPE)
+
+    # Find a drift of the pair echo that gives the smallest along spread
+    # above 0. Angles are even, so that spread is 2, and noise sets most of it.
+    for along_step in sorted(range(-256, 257, 2), key=abs):
+        envelope, along, athwart, _, athwart_step = echoes[pair]
+        echoes[pair] = (envelope, along, athwart, along_step, athwart_step)
+        case.steps = [s for s in case.steps if s[0] != "sample"]
+        signal_rng = random.Random(seed * 7919)
+        signal, peaks = edge_ping(signal_rng, echoes)
+        flush = silence(1)
+        add_noise(signal_rng, flush, 40)
+        case.ping(signal)
+        case.ping(flush)
+        model = probe(case)
+        found = edge_decisions(model, peaks)
+        if found[peaks[pair]]["spread_along"] == 2 and found[peaks[pair]]["echo_length"] == 2:
+            break
+    else:
+        raise tm.ModelError("case check failed: no pair echo with an along spread of 2")
+
+    # Write the limits of each echo after its peak, and a value that would turn the decision one sample later
+    between = {}
+    expected = {}
+    for peak, (label, _, limits, accepted) in zip(peaks, scenarios):
+        d = found[peak]
+        sa, st = d["spread_along"], d["spread_athwart"]
+        if "wraps" in label or "wrap," in label:
+            wrapped = [sa] if label.startswith(("along", "both")) else []
+            wrapped += [st] if label.startswith(("athwart", "both")) else []
+            require(min(wrapped) >= 0xF000, "%s: spreads 0x%04x 0x%04x do not wrap" % (label, sa, st))
+        along, athwart = limits(sa, st)
+        require(0 <= along <= 0xFFFF and 0 <= athwart <= 0xFFFF, "%s: limits out of range" % label)
+        require(along != athwart or (along, athwart) == (0xFFFF, 0xFFFF), "%s: the two limits are equal" % label)
+        value = spread_value(along, athwart)
+        contrary = 0x00010001 if accepted else 0xFFFFFFFF
+        between[peak + 1] = [("write", tm.REG_SPREAD, value)]
+        between[peak + 2] = [("write", tm.REG_SPREAD, contrary)]
+        expected[peak] = accepted
+        case.notes.append("index %3d: echo length %d, spreads 0x%04x 0x%04x, SPREAD 0x%08x, %s"
+                          % (peak, d["echo_length"], sa, st, value, label))
+
+    case.steps = [s for s in case.steps if s[0] != "sample"]
+    case.ping(signal, between)
+    case.ping(flush)
+    model = probe(case)
+    model = write_case(case, case.program(edge_tables(case, rng, model)))
+
+    status = {d["index"]: d["status"] for d in model.decisions if d["ping"] == 0}
+    for peak, accepted in sorted(expected.items()):
+        want = "accepted" if accepted else "spread"
+        require(status.get(peak) == want, "index %d: %s, expected %s" % (peak, status.get(peak), want))
+    require(len(model.decisions) == len(expected), "candidates other than the echoes")
+    print("  %d echoes at wrapped spreads and limits of 0, 1 and 0xFFFF, %d accepted"
+          % (len(expected), sum(expected.values())))
+
+
+def case_limits_reset():
+    case = Case("limits_reset", 1201)
+    rng = case.rng
+    length = 8
+    case.replica(strong_tap_replica(rng, length))
+    case.table_slot("start")
+    case.config(replica_len=length, shift=5, threshold=1 << 29, echo=0x0F01, spread=0xFFFF)
+
+    # Echo 0 is rejected by the athwartship limit alone, echo 1 is accepted at both limits
+    echoes = [(ECHO_ENVELOPE, cell_angle(rng.randint(13, 18), 7), cell_angle(rng.randint(13, 18), 7), 0x40, 0x180),
+              (ECHO_ENVELOPE, cell_angle(rng.randint(13, 18), 7), cell_angle(rng.randint(13, 18), 7), 0x60, 0x40)]
+    signal, peaks = edge_ping(rng, echoes)
+    flush = silence(1)
+    add_noise(rng, flush, 40)
+    case.ping(signal)
+    case.ping(flush)
+    found = edge_decisions(probe(case), peaks)
+    first, second = (found[peak] for peak in peaks)
+
+    # Put the along limit at echo 0's athwart spread and the athwart limit at echo 1's
+    along_limit = first["spread_athwart"]
+    athwart_limit = second["spread_athwart"]
+    require(max(first["spread_along"], second["spread_along"]) <= along_limit, "along spreads above the along limit")
+    require(athwart_limit < first["spread_athwart"], "echo 0 must exceed the athwart limit")
+    require(min(second["spread_along"], second["spread_athwart"]) > 1, "echo 1 must be rejected at limits of 1")
+    setup = spread_value(along_limit, athwart_limit)
+    index = case.steps.index(("write", tm.REG_SPREAD, 0xFFFF))
+    case.steps[index] = ("write", tm.REG_SPREAD, setup)
+    case.notes.append("setup SPREAD 0x%08x" % setup)
+
+    model = probe(case)
+    model = write_case(case, case.program(edge_tables(case, rng, model)))
+    status = [model.decisions[e]["status"] for e in range(len(model.decisions))]
+    require(status == ["spread", "accepted"], "decisions %s, expected spread and accepted" % status)
+    print("  2 echoes: one rejected by the athwartship limit alone, one accepted at both limits")
+
+
 CASES = {
     "workload": case_workload,
     "pings": case_pings,
@@ -856,6 +1158,11 @@ CASES = {
     "queue": case_queue,
     "spread": case_spread,
     "race": case_race,
+    "limits": case_limits,
+    "edges1": lambda: case_edges("edges1", 1101),
+    "edges2": lambda: case_edges("edges2", 1103),
+    "edges3": lambda: case_edges("edges3", 1104),
+    "limits_reset": case_limits_reset,
 }
 
 
diff --git a/model/tse_model.py b/model/tse_model.py
index eb646bb..cc5339d 100644
--- a/model/tse_model.py
+++ b/model/tse_model.py
@@ -11,7 +11,7 @@ import sys
 N_MAC = 1
 MAX_REPLICA_LEN = 112 * N_MAC
 
-ID_VALUE = 0x54534501
+ID_VALUE = 0x54534502
 
 # register addresses
 REG_ID = 0x000
@@ -213,9 +213,17 @@ def angle_spread(angles):
     return max(signed) - min(signed)
 
 
-def evaluate_candidate(codes, alongs, athwarts, n, threshold, echo_min, echo_max, spread_limit):
+def spread_limits(spread):
+    """Alongship and athwartship limit of a SPREAD value; an athwartship
+    field of 0 takes the alongship limit."""
+    along = spread & 0xFFFF
+    athwart = (spread >> 16) & 0xFFFF
+    return along, athwart if athwart else along
+
+
+def evaluate_candidate(codes, alongs, athwarts, n, threshold, echo_min, echo_max, spread):
     """Decision for sample n of one complete ping (or of the ping so far, if
-    it holds n+7).
+    it holds n+7), with spread the 32-bit SPREAD value in force.
 
     Returns None if n is not a candidate, else a dict with the status
     ("accepted", "echo" or "spread"), the echo counts and the spreads.
@@ -239,9 +247,10 @@ def evaluate_candidate(codes, alongs, athwarts, n, threshold, echo_min, echo_max
     span = range(n - back, n + forward + 1)
     spread_along = angle_spread([alongs[i] for i in span])
     spread_athwart = angle_spread([athwarts[i] for i in span])
+    along_limit, athwart_limit = spread_limits(spread)
     if not echo_min <= echo_length <= echo_max:
         status = "echo"
-    elif spread_along > spread_limit or spread_athwart > spread_limit:
+    elif spread_along > along_limit or spread_athwart > athwart_limit:
         status = "spread"
     else:
         status = "accepted"
@@ -504,7 +513,7 @@ class TseModel:
         elif address == REG_ECHO:
             self.registers[address] = data & 0x0F0F
         elif address == REG_SPREAD:
-            self.registers[address] = data & 0xFFFF
+            self.registers[address] = data
         elif WIN_REPLICA <= address < WIN_REPLICA + 4 * 512:
             self.replica[(address - WIN_REPLICA) >> 2] = data & 0xFFFFFF
         elif WIN_REFGAIN <= address < WIN_REFGAIN + 8 * 64:
@@ -977,12 +986,43 @@ def test_peak(t):
     athwarts = [0, 100, 300, 0]
     t.expect(run([1, 40, 40, 1], spread=199, athwarts=athwarts)[1][0] == "spread", "athwart spread")
     t.expect(run([1, 40, 40, 1], spread=200, athwarts=athwarts)[1][0] == "accepted", "athwart spread limit")
+    # two limits: along spread 250, athwart spread 200, then athwart 300
+    alongs = [0, 100, 350, 0]
+    athwarts = [0, 100, 300, 0]
+    both = lambda spread, athwarts=athwarts: run([1, 40, 40, 1], spread=spread, alongs=alongs, athwarts=athwarts)[1][0]
+    t.expect(both((200 << 16) | 250) == "accepted", "both spreads at their limits")
+    t.expect(both((200 << 16) | 249) == "spread", "along one over its limit, athwart at its limit")
+    t.expect(both((199 << 16) | 250) == "spread", "athwart one over its limit, along at its limit")
+    t.expect(both((199 << 16) | 0xFFFF) == "spread", "athwart limit exceeded, along limit met")
+    t.expect(both((0xFFFF << 16) | 249) == "spread", "along limit exceeded, athwart limit met")
+    t.expect(both((250 << 16) | 200) == "spread", "limits swapped")
+    t.expect(both(250) == "accepted", "athwart field 0 takes the along limit")
+    t.expect(both(249) == "spread", "along one over with the athwart field 0")
+    wide = [0, 100, 400, 0]
+    t.expect(both(300, wide) == "accepted", "athwart at the along limit with the athwart field 0")
+    t.expect(both(299, wide) == "spread", "athwart one over the along limit with the athwart field 0")
+    t.expect(both((1 << 16) | 300, wide) == "spread", "athwart field 1 is a limit, not the fallback")
+    t.expect(spread_limits(0x0000FFFF) == (0xFFFF, 0xFFFF) and spread_limits(0x00010000) == (0, 1),
+             "limits of SPREAD values")
+
     # exponent 1 codes: 2^26 + m stands for 2m
     code = (1 << 26) + (1 << 25) + 1000
     t.expect(run([0, code, (1 << 24) + 500, 0])[1] == ("accepted", 0, 1), "-6 dB level across exponents")
     t.expect(run([0, code, (1 << 24) + 499, 0])[1] == ("accepted", 0, 0), "just below the -6 dB level")
 
 
+def test_registers(t):
+    print("self-test: register values")
+    model = TseModel()
+    t.expect(model.apb_read(REG_ID) == 0x54534502, "ID of revision 2")
+    t.expect(model.apb_read(REG_SPREAD) == 0x0000FFFF, "SPREAD reset value")
+    for value in (0x1234ABCD, 0xFFFF0000, 0xFFFFFFFF, 0):
+        model.apb_write(REG_SPREAD, value)
+        t.expect(model.apb_read(REG_SPREAD) == value, "SPREAD reads back 0x%08x" % value)
+    model.apb_write(REG_ID, 0)
+    t.expect(model.apb_read(REG_ID) == ID_VALUE, "ID ignores writes")
+
+
 def test_stream(t):
     print("self-test: a small ping through the whole model")
     model = TseModel()
@@ -1020,7 +1060,7 @@ def test_stream(t):
 def self_test():
     t = SelfTest()
     for test in (test_tables, test_power_code, test_cordic, test_log2, test_fft, test_beam,
-                 test_peak, test_stream):
+                 test_peak, test_registers, test_stream):
         test(t)
     print("self-test: %d checks, %d failed" % (t.checks, t.failures))
     return t.failures == 0
