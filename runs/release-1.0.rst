Release 1.0
===========

Run: commit 1074ae8, cloned afresh, ``make signoff NUM_CORES=8`` and then
``signoff run signoff/tse.toml --release`` on the layout that it built, the
seventh layout. The layout is the sixth layout's flow with antenna repair in
the post-route repair and the placement margin at the sixth layout's median
(-0.02 ns). Its placement equals the sixth layout's, and its DEF (sha256
78cae0e25bba88f2) equals that of the first clean run below.

First clean run
---------------

``make signoff`` of commit 2720809 ended with SIGNOFF PASS from the sign-off
command and two own checks failed::

    nmac: test=overrun,seed=4          FAIL     1.0 s  case short, L = 8
        ERROR at 69615.80 ns, clk cycle 8020: overrun 3: OVERRUN_COUNT reads 2 ...
    make: sign-off failed: bench-nmac margin-correlation

The overrun run sent its second and third beats 20 and 24 to 28 cycles after
a regular beat, which only the 41-cycle filter of N_MAC = 1 at L = 8 still
held busy (25 cycles at N_MAC = 2, 21 at 3). The beats now come 2 and 4 to 8
cycles after it, within the 13 cycles that the filter is busy at any replica
length and lane count (1074ae8). The bench then passes at N_MAC = 1, 2 and 3,
and the mutants check still catches all 50 mutants.

make signoff
------------

``make signoff`` of 1074ae8 took 37 minutes on 8 cores::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS tse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make: sign-off failed: margin-correlation

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - +1.242 ns (recovery +2.611 ns)
   * - hold slack, func, fast
     - +0.133 ns
   * - clock spread at port registers, clk, slow
     - 0.105 ns (at most 0.5)
   * - power on the workload
     - 54.0 mW
   * - static IR drop, VDD and VSS
     - 0.110% and 0.059%, ideal supplies on the TopMetal1 pins
   * - synthesized cells
     - 54,767
   * - cell area
     - 1,090,750 um2
   * - utilization at the floorplan, and final
     - 51.20%, 53.46%
   * - router violations, DRC markers, LVS faults
     - 0, 0, 0

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - four-state simulation (``make fourstate``)
     - pass, 4 runs, no unknown output after reset
   * - scan shift (``make scan-shift``)
     - pass, 7 chains of 1,229 flops on clk and 341 on pclk
   * - bench at N_MAC = 2 and 3 (``make bench-nmac``)
     - pass, 24 of 24 runs
   * - utilization (``make utilization``)
     - pass, 51.20% on the frozen core
   * - RC correlation (``make rc-correlation``)
     - pass, every layer within 2% in R and C
   * - stage-margin correlation (``make margin-correlation``)
     - miss, 86.9% within 0.4 ns (target 95%), listed in signoff/pending
   * - abstract (``make views-lef-check``)
     - pass
   * - integration constraints (``make views-sdc-check``)
     - pass
   * - timing models against the block (``make views-check``)
     - pass, every arc within 20 ps at slow, typical and fast

The RC check was also run once on a copy of the table with Metal3's
capacitance raised by 20%, and failed as it must::

    Metal3    51169   1279.6   0.440   0.440   1.00   0.1978   0.1660   1.19  FAIL (C off by +19%)
    FAIL  RC within 10% of the extraction on 4 of 5 layers, missed on Metal3

The technology set-up failed as it must on copies of its settings with a
delay cell that the kit lacks (``sg13g2_dlygate4sd9_1 of hold_cells is not a
cell of the kit``) and a fill layer that the kit's rules lack (``the kit's
fill rules have no layer TopMetal3 to leave out``), and earlier on a Via2 of
26 ohm.

The post-route repair times the layout flow's mode, with scan_en free, where
its worst setup is a scan-enable path at +0.463 ns. Sign-off's func mode holds
scan_en at 0 and reads +1.242 ns. The repair's hold after repair (+0.135 ns at
fast, new nets estimated) is within 2 ps of sign-off's +0.133 ns.

Release run
-----------

``signoff run signoff/tse.toml --release`` on the same build::

    PASS  drc          3 of 3 items passed, 946 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          12 of 12 items passed, 953 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tse: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off command passes every check on this layout in the routine and the
release run. The block is not signed off, because the stage-margin
correlation, one of the project's own checks, misses its target after three
attempts (signoff/pending).

Extra IHP deck rules
--------------------

The extra rules ran once on the release GDS as ``signoff run
signoff/tse_extra.toml --only drc``, with four times the patience, from
06:15 on the first clean run's GDS. That GDS was streamed from the same DEF
as the release build's, and the two files differ only in the date fields of
their library and cell headers (286 records). By 09:13, after 2 hours and 58
minutes, eight of the deck's nine parts had ended with no marker (the main
front-end and back-end parts, the wells, and extra parts 0, 1, 2, 3 and 5),
and extra part 4 was still running on one core. The run did not finish in
the session, so the extra rules count as a failed check with those partial
results, not as a pass.
