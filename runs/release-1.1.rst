Release 1.1: stage-margin correlation
=====================================

Release 1.0 (seventh layout) missed one target, the stage-margin correlation,
at 86.9% of the 1,000 worst setup endpoints within 0.4 ns against 95%. This
record covers the third attempt at it, from the diagnosis of the seventh
layout to the seventeenth layout, and the release runs that followed. The
first layout was a baseline built before any correlation work. The first
attempt was the second layout (90.1%, not kept for a hold miss), the second
the closure layouts of release 1.0 (82.6 to 86.9%).

Every figure of a layout below is the correlation on sign-off's own
extraction (``signoff run --only parasitics``) of that layout's ``eco``
variant, read by ``scripts/margin_correlation.tcl`` and ``.py``, unless the
line says otherwise. Each layout was built with ``NUM_CORES=8``.

Diagnosis of the seventh layout
-------------------------------

``scripts/margin_diagnosis.tcl`` and ``.py`` (``make margin-diagnosis``) were
written for this attempt. For each endpoint outside the window they split
routed minus placed slack into its parts. On the seventh layout they were run
on the routed DEF with the extraction of the post-route repair
(``build/eco/extraction``), because the sign-off SPEF of the working build was
older than its DEF. Routed slacks then agree with the correlation's pairs
within 13 ps (median 0.4 ps), and 80 of the 131 endpoints are flagged for that
small mismatch. The main classes, as effects on slack in ns:

=====================  ====  =====  ======  =====  =====  =====  ================
class                  sign  count  diff    cell   skew   crpr   path
=====================  ====  =====  ======  =====  =====  =====  ================
u_angle.u_cordic.x     \+    22     +0.580  +0.574 -0.271 +0.288 22 rebuilt
u_angle.u_cordic.y     \+    22     +0.557  +0.575 -0.270 +0.275 22 rebuilt
u_mf.res_acc_i         \+    11     +0.676  +0.762 -0.272 +0.176 11 rebuilt
u_peak.along_low       \+    11     +0.500  +0.573 -0.295 +0.256 11 rebuilt
u_mf.res_acc_q         \+    10     +0.682  +0.795 -0.301 +0.203 10 rebuilt
u_fft.write_word       \-    8      -0.581  -0.481 -0.222 +0.195 8 rebuilt
=====================  ====  =====  ======  =====  =====  =====  ================

Skew is the launch minus the capture clock arrival, derates included. Data
cell delay is the cause. The datapath was sized after the tree, not at
placement: the repair after the tree resized 4,386 cells, added 882 buffers,
rebuilt 598 cones and moved 69 cells to mend 173 endpoints, almost all of them
scan-enable paths of the layout mode. The clock terms nearly cancel (skew
-0.22 to -0.42 ns, reconvergence credit +0.10 to +0.29 ns) and wire delay is
within 0.08 ns.

The gated branches of the seventh layout were measured with
``scripts/clock_branches.tcl`` (slow corner, sign-off's extraction):

==============================  =====  ==========  ===========
branch                          sinks  mean (ns)   offset (ns)
==============================  =====  ==========  ===========
ungated clk registers           5,601  2.968       0
u_angle.u_datapath_gate         556    2.937       -0.031
u_correct.u_gate                940    3.095       +0.127
u_fft.u_gate                    776    3.036       +0.068
u_mf.u_datapath_gate            730    3.003       +0.035
SRAM clock pins                 10     1.72-1.86   -1.11 to -1.25
==============================  =====  ==========  ===========

No branch was off by more than the tree's skew bound of 0.3 ns, so none was a
fault of the tree. The SRAM advance was 1.11 to 1.25 ns where placement had
timed the planned 0.9 ns. That summary is now ``flow/tech/clock_branches.tsv``,
and the constraints time each SRAM clock pin before the tree with its
measured advance (``flow/tech/clock_latency.tsv``).

The post-route repair changed 997 cells for 2 endpoints under its 0.1 ns hold
margin (RSZ-0046 found 2, RSZ-0032 inserted 904 hold buffers). The router's
hold repair keeps slack in hand at ends that meet the margin unless it is
told to pad only the ends that miss.

Eighth layout
-------------

Setup repair moved to placement (``flow/settings/post_place.tcl``, against
the place margin) and every later repair kept to failing paths with no cell
moves (``flow/settings/late_repair.tcl``). The post-route hold repair padded
only the ends that miss. The place margin was 0.10 ns, an estimate of the
tree's cost. SRAM clock latency came from the table.

========================================  ===================
figure                                    value
========================================  ===================
within 0.4 ns, flow's own SPEF, no repair 955 (95.5%)
within 0.4 ns, sign-off's extraction      821 (82.1%)
median difference                         -0.217 ns
margin that centers the median            +0.317 ns
within 0.4 ns at that margin              968 (96.8%)
========================================  ===================

The tree cost 0.32 ns, not 0.10. After the tree the flow read -1.05 ns on 341
endpoints, the scan-enable pins of the pclk chain. In the layout mode
``scan_en`` was an input of ``clk`` and these paths were crossings into
``pclk``, bounded by ``set_max_delay -ignore_clock_latency``, while the input
budget counted the 3.9 ns of clk's tree. The constraints now time ``scan_en``
against each chain's own clock in the layout mode. The limited repair after the
tree could not mend them, where the old repair had resized the whole design
for them.

Ninth and tenth layouts
-----------------------

The ninth layout took the scan-enable fix and the eighth layout's median,
0.32 ns. It read 934 (93.4%), median -0.031 ns, 94.0% at its own median of
0.351 ns. The 66 misses were all routed worse than placed: ``u_fft.rec_*``
(54) and ``u_input.beat_data`` (11).

- ``u_fft.rec_*``: the same instances at both stages, with
  ``rebuffer8668`` resized from ``sg13g2_inv_4`` to ``sg13g2_inv_1`` by global
  route's electrical repair. It drives the enables of the record registers,
  and data cell delay rose by 0.5 ns on every path through it.
- ``u_input.beat_data``: the same path at both stages. A chain of
  ``sg13g2_inv_1`` buffers carries the enable from ``u_mf.state[0]`` across
  900 um of the band, and its routed wire capacitance was 1.3 to 1.75 times
  the placement estimate (0.076 pF estimated against 0.133 pF extracted on one
  net). Data cell delay rose by 1.3 ns.

The tenth layout added the router's option against sizing cells down in the
repairs after placement, with the ninth layout's median of 0.35 ns. Its
placement was the ninth's (same DEF hash), and global route still sized
``rebuffer8668`` down: the option does not reach ``repair_design``. It was not
measured further.

Eleventh and twelfth layouts
----------------------------

The eleventh layout buffered at placement to 80% of the slew and load limits
(``PLACE_ELECTRICAL_MARGIN``). It read 917 (91.7%) at 0.35 ns. The
``beat_data`` class fell to one endpoint, and ``u_fft.rec_*`` stayed (73).

A trace of global route's step on the eleventh layout's tree showed that
``repair_design`` sized ``rebuffer8668`` down while its only limit misses were
the 228 SRAM outputs, whose limit no buffer can meet. The twelfth layout runs
no repair at global route (``SKIP_INCREMENTAL_REPAIR``). It read 903 (90.3%) at
0.35 ns, median +0.082 ns, and 930 (93.0%) at its own median of 0.268 ns. Its
misses:

=================  ====  =====  ======  ======  ======  ======  ======  =============
class              sign  count  diff    cell    wire    skew    crpr    path
=================  ====  =====  ======  ======  ======  ======  ======  =============
tgt_data           \+    32     +0.431  +0.061  -0.013  +0.033  0       31 same
u_fft.rec_code     \-    20     -0.464  -0.381  -0.203  -0.383  +0.116  14 same
u_fft.rec_along    \-    13     -0.506  -0.400  -0.215  -0.391  +0.116  10 same
u_fft.rec_athwart  \-    13     -0.483  -0.375  -0.213  -0.388  +0.116  10 same
u_fft.rec_index    \-    12     -0.555  -0.439  -0.219  -0.383  +0.116  12 same
=================  ====  =====  ======  ======  ======  ======  ======  =============

The record registers now keep their placed cells. Their launch register
``u_fft.state[0]`` sits on a late leaf, 0.38 ns of skew against 0.12 ns of
credit, and its enable tree again routes longer than estimated. The output
ports pay no tree cost, since their budgets follow the mean clock arrival,
so they read the margin better than placed. The tree had spent 290 ps of its
0.3 ns skew bound (CTS-0901).

Thirteenth and fourteenth layouts
---------------------------------

The thirteenth layout bounds the tree's skew at 0.15 ns, so that the tree
costs every register path about the same, with the twelfth layout's median
of 0.27 ns. The tree spent 109 ps. It read 946 (94.6%), median -0.041 ns, and
959 (95.9%) at its own median of 0.311 ns.

The fourteenth layout is the same flow with the thirteenth layout's median,
0.31 ns. Its placement equals the thirteenth's (same DEF), since no endpoint
is near either margin at placement.

===============================================  ===================
figure                                           fourteenth layout
===============================================  ===================
within 0.4 ns                                    957 (95.7%)
median difference                                -0.001 ns
95th percentile of the absolute difference       0.374 ns     
margin that centers the median                   +0.311 ns
===============================================  ===================

Its 43 misses are ``u_fft.rec_*``, ``u_fft.tick`` and
``u_fft.magnitude_seen`` (39, data cell -0.41 to -0.55 ns and wire -0.14 to
-0.33 ns on the enable trees of ``u_fft.state``, skew -0.31 to -0.36 ns), 2
output ports (+0.41 ns) and 2 ``u_peak.queue_*`` registers.

Clock branches on the fourteenth layout (slow, sign-off's extraction): every
gated branch within 0.08 ns of the ungated registers (3.354 ns), the SRAM
clock pins 1.04 to 1.21 ns ahead, where the table of the seventh layout plans
1.11 to 1.25 ns.

Fifteenth to seventeenth layouts
--------------------------------

The placement repair of the fourteenth layout rebuilt 103 cones of logic,
and the equivalence proof of its placed netlist then took about 13 minutes
of its 15-minute budget (``make equivalence``, pass). From the fifteenth
layout the placement repair swaps no pins and rebuilds no logic, and the
proof takes under two minutes again. With the fourteenth layout's median of
0.31 ns the fifteenth layout read 979 (97.9%), median +0.033 ns, 969 (96.9%)
at its own median of 0.277 ns.

Its post-route repair padded 32 cells and left +0.092 ns of hold at fast on
its own estimate. The sixteenth layout aims the pads 20 ps past the margin.
Its correlation was the fifteenth's (979, 97.9%), and sign-off's slack check
read +0.0987 ns of hold at fast on three inputs of ``in_data`` that the repair
had not touched: rerouting its nets moved them by up to 1.3 ps. The
seventeenth layout, which the release builds, repairs hold below 0.11 ns
after routing.

===============================================  ===================
figure                                           seventeenth layout
===============================================  ===================
within 0.4 ns                                    980 (98.0%)
median difference                                +0.033 ns
95th percentile of the absolute difference       0.342 ns
margin that centers the median                   +0.277 ns
setup slack, func, slow (sign-off)               +0.821 ns
hold slack, func, fast (sign-off)                +0.107 ns
post-route repair                                96 cells, 192 nets
===============================================  ===================

The margin stays at the thirteenth layout's median of 0.31 ns. The
seventeenth layout's own median (0.277 ns) would give 96.9%, because the
output ports, which pay no tree cost, then fall outside the window on the
other side.

Repairs before and after
------------------------

======================================  ==================================  ==========================
repair                                  seventh layout                      seventeenth layout
======================================  ==================================  ==========================
electrical repair at placement          57 resized, 722 buffers             38 resized, 747 buffers
setup repair at placement               not run                             1,216 resized, 87 buffers,
                                                                            no logic rebuilt
setup repair after the tree             4,386 resized, 882 buffers,         none (no endpoint failed)
                                        598 cones, 32 pin swaps, 70 moved
hold repair after the tree              299 buffers                         272 buffers
global route, electrical and timing     321 resized, 178 buffers,           not run
                                        388 hold buffers, 36 moved
post-route repair                       997 cells, 1,691 nets rerouted      96 cells, 192 nets
======================================  ==================================  ==========================

Release runs
------------

``make signoff`` of commit 96d6c12, from a clean checkout, built the same
DEF as the seventeenth layout (sha256 dfb29a0f5e1c5f1d) and failed one check
of the sign-off command:

::

    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 1.0617e+06, recorded as 1.0908e+06 (within 2.18e+04)
            fail setup_slack_ns: 0.82062, recorded as 1.2421 (within 0.174)
    SIGNOFF FAIL tse (not signed off): 29 passed; failed: record

The recorded figures were the seventh layout's. ``signoff run --record`` on
that build wrote the new figures to runs/signoff.csv (commit eadcc7d). Every
own check of that run passed, the stage-margin correlation at 98.0%.

``make signoff`` of commit eadcc7d, from a clean checkout, took 33 minutes on
8 cores and built the same DEF again::

    PASS  drc          3 of 3 items passed, 1254 s
    PASS  lvs          12 of 12 items passed, 1238 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  98.0% of the 1000 worst endpoints within 0.4 ns, target 95%
    make: sign-off and own checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - +0.821 ns (shift +2.028 ns)
   * - hold slack, fast
     - +0.107 ns
   * - clock spread at port registers, clk, slow
     - 0.106 ns (at most 0.5)
   * - tree skew, clk, slow
     - 0.205 ns (sign-off's clock_skew figure)
   * - power on the workload
     - 53.8 mW
   * - static IR drop, VDD and VSS
     - 0.065% and 0.058%, ideal supplies on the TopMetal1 pins
   * - cell area
     - 1,061,716 um2
   * - utilization at the floorplan, and final
     - 51.20%, 52.67%
   * - router violations, DRC markers, LVS faults
     - 0, 0, 0
   * - RC correlation
     - every layer within 3%
   * - scan shift
     - 8 chains, 8,944 flops, on eco/6_final.v

``signoff run signoff/tse.toml --release`` on the layout of the first clean
run (the same DEF), after the record, took 19 minutes. A first attempt was
killed by the kernel for want of memory while a second sign-off and two
extra-rules runs shared the machine; it was run again alone::

    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tse: 30 passed; not applicable: frozen, rebuilt, levels, faults

Extra IHP deck rules
--------------------

The extra rules ran as ``signoff run signoff/tse_extra.toml --only drc``
with eight times the patience, once on the release 1.0 GDS from 11:52 and
once on the release 1.1 GDS (DEF sha256 dfb29a0f5e1c5f1d) from 15:01. When
recorded at 17:13, the 1.0 run had ended: ``PASS  drc  3 of 3 items passed,
17176 s``, no marker in any of the 9 parts, after 4 hours 46 minutes. The
1.1 run had 7 parts ended with no marker (front, back, wells, extra 1, 2, 3
and 5) and extra parts 0 and 4
still running. That run did not finish in the session, so for release 1.1 the
extra rules count as a failed check with these partial results.

After the release runs
----------------------

The bench gained checks of every status counter against the snapshot age
(commit 3b8dc75), after the release runs. That commit changes only the
bench, the case generator and its cases, and tests/formal. The sign-off
command's bench, coverage and mutants checks on it passed (16 of 16 runs,
98.7% of lines, 97.1% of branches, 30 of 30 and 20 of 20 mutants caught),
and so did the four-state runs of the changed tests. The layout and its
sign-off above are unchanged by it.

The header-wait proof (``sby -f tests/formal/header_wait.sby``, k-induction
at depth 24) holds three helper invariants along with it. A PDR run of the
same property timed out at 2,400 s, and a cover of the wait at depth 520 was
stopped at step 188, so neither counts. The bench sees the port side only:
the smallest gap between a record's last beat and the next record's first
was 464 clk cycles in every run.
