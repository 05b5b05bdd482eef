Release 1.3: the two-lane derivative tse_mac2
=============================================

Release 1.3 adds ``tse_mac2``, revision 2 at two multiply lanes (N_MAC = 2,
replica up to 224 taps), laid out anew in release 1.1's die with release
1.1's pins (specification, section Derivative tse_mac2). Release 1.1 and the
revision 2 ECO are built from unchanged files. Every figure below names the
run that made it. The derivative's layouts are numbered from one.

What changed
------------

- ``mac2/rtl.patch`` sets the top's default N_MAC to 2 in a copy of the
  revision 2 sources (``make mac2-source``). ``mac2/tb.patch``,
  ``mac2/model.patch``, ``mac2/bench.json`` and ``tests/mac2`` move the
  bench and model to two lanes, run the workload at 224 taps and add the
  generated taps224, clamp, records224 and shift_clamp cases.
- ``signoff/tse_common.toml`` no longer includes a limits file. Each level
  includes its own locked limits beside it, so ``signoff/tse_mac2.toml``
  includes ``tse_mac2.limits.toml`` and no limit is read twice. Its
  ``[frozen]`` table keeps release 1.1's ports, pin shapes, pin order and
  outline.
- ``LEVEL=tse_mac2`` runs the release stage targets on the derivative's own
  synthesis, variant, stamps, margins and planned clock latency
  (``flow/mac2``). ``flow/scripts/floorplan_mac2.tcl`` copies every signal
  pin from release 1.1's repaired layout. The tools include is unchanged, so
  the release stamps are too.
- New own checks: ``scripts/compare_pins.py`` (pins of both LEF views) and
  ``scripts/tap_path.tcl`` (every register hop of the tap path, address to
  accumulator). ``make signoff`` signs off and checks all three levels, and
  CI gains the derivative's lock, design, bench, coverage, mutants,
  synthesis and early sign-off.

Synthesis
---------

The first synthesis of the derivative (``make mac2-synth``, 8 s) gives
59,339 cells, 3,640 of them buffers, 924,145 um2 and 9,419 registers, against
55,647 cells and 9,136 registers for revision 2 at one lane. The limit is
64,000. The worst path of the synthesis estimate is in the angle unit
(-1.54 ns), as it is at one lane (-1.50 ns).

Layouts
-------

The first layout ran with release 1.1's placement margin (0.31 ns) and
planned SRAM clock latency, to measure the derivative. Routing left no
overflow and no violation (tightest global-route cell 86% full, at 1,426,
562 um, beside lane 1's multiplier). Sign-off passed timing with setup
+0.920 ns and hold +0.105 ns. Its bench, coverage, mutants and gatesim
failed, because the bench still expected one lane::

   FAIL  bench        15 of 16 items passed
           fail run/test=tables,seed=2: ... CAPABILITY: 0x001c reads 0x00e00002, expected 0x00700001

Its layout checks that ran after 09:20 (routing, power, IR, DRC, LVS) read
files that a second build of the derivative rewrote during the run: a
correlation target, run by hand, rebuilt its layout first because the
latency table had just changed. Only its figures up to the slack check
(09:19) are used here, and the measurements below were taken on copies of
the first layout made before that.

On the first layout, the 1,000 worst endpoints routed 0.248 ns worse than
placed (median), and the SRAM clocks arrived 0.975 to 1.078 ns ahead of the
registers (release 1.1's table: 1.113 to 1.247). The second layout took
both: a placement margin of 0.25 ns and the latency fitted to the first
layout's clock branches (``flow/mac2``). Placement and the tree were
unchanged in slack (+1.24 and +0.88 ns), since placement repair had nothing
to mend at either margin. Its sign-off missed the hold target by 3 ps::

   hold_slack_ns=0.096966
   Startpoint: in_data[18] (input port clocked by clk)
   Endpoint: u_input.port_data[18]$_DFF_P_           0.0970   slack (MET)

The post-route repair had reached +0.111 ns on that end, and rerouting its
hold buffers cost 14 ps. The third layout raises the derivative's
post-route hold margin to 0.13 ns (``flow/mac2/margins.tsv``). It is the
second layout up to the repair, which now changes 260 cells and reroutes
519 nets, and gives +0.127 ns of hold at sign-off. Its worst setup path runs
from ``u_mf.clear[0]`` to the accumulator ``u_mf.res_acc_i[39]`` (+0.814 ns),
and the whole sign-off of the working build ended::

   SIGNOFF PASS tse_mac2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - layout 1
     - layout 2
     - layout 3 (release 1.3)
     - release 1.2.1
   * - placement margin, SRAM clock latency
     - release 1.1's
     - layout 1's
     - layout 1's
     -
   * - post-route hold margin
     - 0.11 ns
     - 0.11 ns
     - 0.13 ns
     - 0.11 ns
   * - setup, slow
     - +0.920 ns
     - +0.814 ns
     - +0.814 ns
     - +0.592 ns
   * - hold, fast
     - +0.105 ns
     - +0.097 ns
     - +0.127 ns
     - +0.111 ns
   * - cells repaired after routing
     - 147
     - 105
     - 260
     -
   * - stage-margin correlation
     -
     - 96.3%
     - 96.3%
     - 98.0% (release 1.1)
   * - RC, worst layer
     -
     - within 3%
     - within 3%
     - within 3% (release 1.1)
   * - workload power
     - 55.4 mW (one-lane bench)
     - 53.9 mW (one-lane bench)
     - 61.8 mW (224-tap workload)
     - 54.9 mW

Tap path and replica broadcast
------------------------------

``scripts/tap_path.tcl`` times the worst path into each register group of
the tap path from the stage before. On the third layout with sign-off's
extraction (slow corner) every hop meets setup. The held taps sit at x
1,212 to 1,224 um, 300 to 370 um from ``replica_read``, and the far
operand registers are 482 um from them. The lanes' multipliers are at
x 906 um and 1,427 um, both within 600 um of the replica.

.. list-table::
   :header-rows: 1

   * - hop
     - slack (ns)
     - span (um)
   * - rep_addr to u_replica
     - +6.722
     - 794
   * - hist_addr to u_hist0 (worst macro)
     - +5.948
     - 1,269
   * - u_replica to replica_read
     - +2.244
     - 184
   * - u_hist0 to hist_read
     - +1.678
     - 299
   * - replica_read to tap_slot
     - +5.926
     - 371
   * - tap_slot to operand_tap (far lane)
     - +6.640
     - 482
   * - operand to lane 1 partial products
     - +0.903
     - 62
   * - partial to product
     - +1.477
     - 193
   * - product to accumulator
     - +1.241
     - 280

With the core clock cut to 7.5 ns in a copy of the constraints, the check
failed as it should::

   lane 1 partial  -0.277  10.672  62.2  u_mf.operand_tap\[13\]$_DFF_P_ -> u_mf.g_lane\[1\].u_cmac.partial_ii\[26\]$_DFF_P_
   tap path: FAIL, 2 groups without a path from the stage before or below zero slack

Own checks of the third layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (final netlist)
     - 8 chains, 9,419 flops: 1,292 (chains 0 to 2, 4, 5), 1,293 (3, 6), 373 (7, pclk), all PASS
   * - four-state (RTL and synthesized netlist)
     - 4 runs, 0 failed, no X or Z reports
   * - utilization
     - 53.08% at the floorplan, 54.62% final; FAIL against the 52% (+0.11 point) at which release 1.1's outline was sized (signoff/pending)
   * - stage-margin correlation
     - 96.3% of the 1,000 worst endpoints within 0.4 ns (median -0.014 ns), PASS
   * - RC correlation
     - every layer within 3% of OpenRCX, PASS
   * - tap path
     - every hop meets setup, PASS
   * - pins of the LEF views
     - 373 pins and 473 shapes equal, outline equal, PASS
   * - LEF, SDC and timing-model checks of the views
     - PASS, every arc within 20 ps at the fast corner

The pin check was seen failing on a LEF with ``ang_data[0]`` moved by 2 um::

   pins: FAIL pin ang_data[0] has 1 shapes, 1 before, first differing [('Metal2', (540.94, 0.0, 541.14, 0.72))]

Bench
-----

The bench of revision 2 failed at two lanes only on CAPABILITY. The
derivative's patches set its lane count to 2, read cases of
``tests/mac2/cases`` before release cases of the same name, run the
workload at 224 taps, cover replica taps 0 to 223 in the race run, and read
REPLICA_LEN back after the clamp case. ``tests/mac2/cases/README.rst`` gives
the cases, their generator and the bad inputs that each new check failed
on. The sign-off of the derivative's sources (``make ci-mac2``) gave
lock 2 of 2, design 14 of 14, bench 16 of 16, coverage (lines 98.7%,
branches 97.4%) and mutants 30 of 30 (control 20 of 20), with
bench_sample_cycles 480 and bench_record_cycles 960.

Two cases were added after the clean run to close weaknesses of that bench.
``records224`` runs a chirp on all 224 taps and checks eight target records
one by one; its generator shows that every record changes when either lane
drops the taps of either slot. ``shift_clamp`` writes SHIFT values of 17,
31 and 0xFFFFFFF8 (24) and checks that the results equal those at 16, which
covers the matched filter's SHIFT clamp branch for the first time. Each was
seen failing on bad designs run by the sign-off command's bench and on bad
expectations (``tests/mac2/cases/README.rst``).

records224 first ran at the end of the workload run. The sign-off of that
head (commit 50f600f, working build of the third layout) then failed its
record check, because the power comes from the whole workload run::

   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 59.441, recorded as 61.799 (within 1.24)

records224 was moved to the end of the pings run, and the workload run is
again the one that gave 61.8 mW. The sign-off of that head (commit fae8b09,
same working build, 17:16 to 17:42) passed::

   PASS  bench        16 of 16 items passed, 278 s
   PASS  coverage     3 of 3 items passed, 405 s
   PASS  gatesim      24 of 24 items passed, 833 s
   PASS  power        4 of 4 items passed, 1043 s
   PASS  mutants      2 of 2 items passed, 1141 s
   figures: bench_sample_cycles=480 bench_record_cycles=960 ... power_mw=61.799 ... setup_slack_ns=0.81352 hold_slack_ns=0.12746
   SIGNOFF PASS tse_mac2: 31 passed; not applicable: rebuilt, levels, faults

CI on a clean clone of the same commit gave coverage of the derivative's
sources at 98.682% of lines and 97.548% of branches (716 of 734, one more
than before, the SHIFT clamp) and mutants 30 of 30 (control 20 of 20).

Sign-off runs
-------------

The release run on the working build of the third layout (``signoff run
signoff/tse_mac2.toml --release``) passed::

   SIGNOFF PASS tse_mac2: 31 passed; not applicable: rebuilt, levels, faults

A clean ``make signoff NUM_CORES=8`` of commit 11cc5df ran from a new clone
with an empty build from 10:35:42 to 12:13:41 (98 minutes, 8 cores). Its
sign-off lines and own-check verdicts::

   SIGNOFF PASS tse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  98.0% of the 1000 worst endpoints within 0.4 ns, target 95%
   SIGNOFF PASS tse_rev2: 31 passed; not applicable: rebuilt, levels, faults
   leaves: PASS every new register lies within its clock's old spread or the 0.15 ns bound
   SIGNOFF PASS tse_mac2: 31 passed; not applicable: rebuilt, levels, faults
   fourstate: netlist.test=resets,seed=3     PASS    44.4 s  exit 0, 0 X/Z reports
   FAIL  floorplan utilization 53.08%, at most the frozen outline's target 52.0% and 0.11 point
   PASS  RC within 10% of the extraction on every layer
   PASS  96.3% of the 1000 worst endpoints within 0.4 ns, target 95%
   tap path: every hop of the tap path meets setup
   pins: PASS, 373 pins and 473 shapes equal, outline equal
   make: sign-off failed: mac2:utilization

Every other own check of the three levels passed (the four-state runs, the
scan shift of all 8 chains with 1,292 or 1,293 flops on chains 0 to 6 and
373 on chain 7 for tse_mac2, the bench at N_MAC = 2 and 3 for tse, the
utilization of tse and revision 2 at 51.20%, the view checks). The DEFs
equal the working build's: sha256 dfb29a0f5e1c5f1d (release 1.1),
b7f2c235066a7058 (revision 2) and c19c8c841b3464b9 (tse_mac2). The figures
of tse_mac2 in that run equal those of the third layout above (setup +0.814
ns, worst tap-path hop +0.903 ns into lane 1's partial products).

The release run on that clean build (``signoff run signoff/tse_mac2.toml
--release``, 14:43 to 15:06) passed with the same figures::

   figures: bench_sample_cycles=480 bench_record_cycles=960 synth_cells=59339 die_area_um2=3.866e+06 core_area_um2=3.6855e+06 cell_area_um2=1.1337e+06 wire_length_um=3.6572e+06 power_mw=61.799 period_ns=8.68 setup_slack_ns=0.81352 hold_slack_ns=0.12746 timed_endpoints=47440 exceptions=8 excepted_endpoints=9062 max_delays_ns=8.68
   SIGNOFF PASS tse_mac2: 31 passed; not applicable: rebuilt, levels, faults

Extra deck rules
----------------

``signoff run signoff/tse_extra.toml -D variant=rev2 --only drc`` ran again
on the release 1.2.1 GDS, in a clone of commit 5a6d4c2 whose build gave the
same GDS as ECO run 6 (sha256 78e32005218a6e74), from 08:50:56 to 13:09:21::

   PASS  drc          3 of 3 items passed, 15501 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

No part has a marker. Parts back, front, wells and extra 1, 2, 3 and 5 had
ended by 09:34, extra part 0 at 11:27 and extra part 4 at 13:09. This closes
the item that the release 1.2.1 record left open.

``signoff run signoff/tse_extra.toml -D variant=mac2_eco --only drc`` started
at 14:40:10 on the tse_mac2 GDS of the clean build of commit 11cc5df (sha256
16fa8ac8d31e10c5; the GDS checksum differs from build to build, the DEF is
the working one). It ended at 19:52:45::

   PASS  drc          3 of 3 items passed, 18750 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

No part has a marker. Parts back, front, wells and extra 1, 2, 3 and 5 had
ended by 15:28, extra part 0 at 17:37 and extra part 4 at 19:52.

Not checked or missed
---------------------

- Utilization: the floorplan of the derivative is at 53.08%, above the 52%
  at which the frozen outline was sized for one lane. The item stands in
  signoff/pending, and ``make signoff`` reports it as a failed own check.
- The review came in after the first layout, which was a measuring run.
- The clean run and its release run are of commit 11cc5df, before the
  records224 and shift_clamp cases. The bench with them passed in CI and in
  the sign-off of the later head on the working build (section Bench).
- Bench weaknesses that remain: records224 detects no lane fault that
  taps224 and the older cases miss, and its failures can fall behind the 60
  error lines that the bench prints. The new records have FFT block exponent
  0 with no FFT scaling shift. Of the SHIFT values 18 to 30 only 24 is
  written. The generator's checks depend on the model's internal functions
  and stop with an error if those change. The bad designs of taps224 and
  clamp were run in the simulator, not in sign-off's Verilator build, and
  of the lane fault design after the move only the pings run was rerun.
- The extra IHP deck rules passed on the derivative's GDS, but, as on
  every run, density was not checked and the SRAMs are black boxes.
