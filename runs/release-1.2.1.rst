Release 1.2.1: revision 2 ECO, second attempt
=============================================

Release 1.2.1 is revision 2 again, with the same RTL patch, built as an ECO
on the same routed database of release 1.1 (``eco/6_final.odb``, DEF sha256
dfb29a0f5e1c5f1d). The patch is now cut at the difference, placed in free
sites and repaired without moving a start cell (specification, section
Revision 2 ECO, second attempt). The plan was reviewed before the first
layout run of the new patch (design review, section Revision 2 second
attempt review). Every figure below names the run that made it.

What changed against release 1.2
--------------------------------

- ``patch_cones.py`` patches a changed input of a start cell in the cheapest
  of four ways that its own proof accepts: a join of one new term at the
  output of the kept cone, a copy of old nets onto the twin registers of
  ``eco/rev2/twins.txt``, the replacement of one net, or the whole cone. The
  signatures that choose are drawn around a solver model of each difference.
- ``patch_layout.tcl`` places every new cell in the free site nearest its
  target, shares tie cells and fanout buffers, reconnects start-cell inputs
  before joining new pins, and counts the nets that the router moved.
- ``patch_repair.tcl`` replaces the release repair script after the ECO. It
  fixes every start cell in place, sizes start cells only where the larger
  cell fits beside them, and aims at +0.40 ns on paths through patch cells.
- ``signoff/tse_rev2.toml`` gains goals for setup (+0.40 ns) and hold
  (+0.10 ns), and lists the 42 removed gates under ``[frozen] except``.
- The bench of revision 2 places SPREAD writes in every pclk cycle of a
  configuration transfer and of the transfer after each reset, and runs
  three new cases with wrapped angle spreads and limits of 0, 1 and 0xFFFF.
  The leaf-skew check now compares new leaves with the other registers only.

Patch
-----

The first run of the new script joined bits 31 to 16 of the read-back at the
output, but ``u_peak.accepted`` still took its whole cone (525 cells),
because no single old net carries the athwartship comparison (review
finding F1). With the twin registers, a greedy cut that took the highest
of equal menders ended one pattern short, and one that took the lowest
failed its proof. The search now tries each net that mends as many
patterns, and the proof picks among the cuts::

   patch: 19 of 19 differences at start cells have a solver model
   patch: 192 new registers have a twin
   patch: u_apb.prdata[31]$_DFFE_PP0P_/D keeps its cone and joins a term by or_and (1 cells)
   patch: u_peak.accepted$_DFFE_PP0P_/D: copies of _021130_ _041770_ on the twin registers are not equal to the new cone
   patch: u_peak.accepted$_DFFE_PP0P_/D: 2 nets of its cone take copies on the twin registers, _027715_ _041770_ (181 cells)
   patch: u_apb.prdata[0]$_DFFE_PP0P_/D: net _011686_ of its cone takes a copy of _026715_, which settles 1 inputs (4 cells)
   patch: 760 cells to add (192 registers, 568 logic), 20 existing inputs to reconnect, 111 layout nets reused, 16 joins

Layout runs
-----------

ECO run 5 applied the new patch with the layout and repair scripts of
release 1.2. It removed 42 gates and rerouted 1,188 nets, but legalization
moved copied cells up to 155.6 um and a fanout buffer hung on a start buffer
already driving 0.21 pF (``rebuffer9516``, 0.92 ns), so setup read -2.128 ns
before the repair and -1.73 ns in the final report, on ``u_peak.scan_slot``
to ``u_peak.accepted`` through the copied slot selection and comparison. The
release repair also resized and moved one hold cell (``hold16531``). It was
not kept.

The layout scripts were developed on a copy of the build with the release
1.2 patch: cells added 996, moved 0, setup +0.495 ns, but 2,158 nets
rerouted. ECO run 6 joined both changes and is the release 1.2.1 layout::

   new cells placed in free sites, target to cell largest 144.4 um, median 6.0 um
   55 buffers and 19 ties added for fanout
   42 cells removed: _057399_ _066953_ ...
   chains after: 0:1251 1:1252 2:1252 3:1252 4:1252 5:1252 6:1252 7:373, 9136 registers
   legalizer moved 0 placed cells
   1276 nets routed again
   530 other nets changed by the router
   before  slow  setup -0.429 ns, hold +0.351 ns
   repair round 3: 7 start cells resized in place, 0 sizes taken back, setup on patch paths +0.400 ns or more
   3 cells added, 7 start cells and 11 patch cells resized
   0 start cells moved by the repair

Its sign-off (``signoff run signoff/tse_rev2.toml --record``) ended::

   PASS  frozen       7 of 7 items passed
   PASS  goals        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS tse_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.2
     - release 1.2.1
   * - cells added
     - at most 1,000
     - 1,022
     - 868
   * - cells removed
     - at most 60
     - 131
     - 42
   * - cells resized
     - at most 100
     - 12
     - 7
   * - cells moved
     - 0
     - 4
     - 0
   * - nets rerouted
     - at most 2,000
     - 2,011
     - 1,889 (1,276 of the patch, 47 of the repair, the rest moved by the router)
   * - setup, slow, func
     - at least +0.40 ns
     - +0.104 ns
     - +0.592 ns (``u_peak.scan_slot[0]`` to ``u_peak.accepted``)
   * - setup, fast, func
     -
     - 
     - +3.537 ns
   * - hold, fast
     - at least +0.10 ns
     - +0.111 ns
     - +0.111 ns
   * - hold, slow
     -
     - +0.354 ns
     - +0.351 ns
   * - power (workload, typical)
     -
     - 54.9 mW
     - 54.9 mW
   * - static drop, VDD and VSS
     - 3%
     - 0.065%, 0.058%
     - 0.065%, 0.058%
   * - cell area
     -
     - 1,080,290 um2
     - 1,079,620 um2
   * - new cell, target to placed, largest and median
     -
     - 221.4 um, 14.1 um
     - 144.4 um, 6.0 um
   * - chains
     - within one of each other
     - 1,251, 1,252 x 6, 373
     - 1,251, 1,252 x 6, 373
   * - clk port registers, mean arrival and spread, slow
     -
     - 3.169 ns, 0.101 ns
     - 3.164 ns, 0.102 ns

The release 1.2 median comes from the release 1.2 placement code run again
on the same patch. The new registers arrive at 3.275 to 3.447 ns on clk and
1.997 to 2.011 ns on pclk (slow corner, ``make leaf-skew``), against 3.213
to 3.449 ns and 1.972 to 2.003 ns for the other registers.

Clean build and release run
---------------------------

A clean ``make signoff NUM_CORES=8`` of commit d53dbec, from a new clone with
an empty build folder, rebuilt release 1.1 and the ECO in 69 minutes. Its
revision 2 DEF equals that of ECO run 6 (sha256 b7f2c235066a7058)::

   SIGNOFF PASS tse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  98.0% of the 1000 worst endpoints within 0.4 ns, target 95%
   PASS  RC within 10% of the extraction on every layer
   SIGNOFF PASS tse_rev2: 31 passed; not applicable: rebuilt, levels, faults
   fourstate: 4 runs, 0 failed, 117.5 s
   scan: 8 chains, 9136 flops, 0 chains failed, 0 other faults
   info  final utilization 53.16%, with repair and the clock tree
   leaves: PASS every new register lies within its clock's old spread or the 0.15 ns bound
   make: sign-off and own checks passed

The release run on that build (``signoff run signoff/tse_rev2.toml
--release``) ended ``SIGNOFF PASS tse_rev2: 31 passed; not applicable:
rebuilt, levels, faults``.

Extra deck rules
----------------

``signoff run signoff/tse_extra.toml -D variant=rev2 --only drc`` started at
05:15 on the release 1.2.1 GDS, in a clone of commit 3815ff2 whose build was
checked up to date (GDS sha256 78e32005218a6e74, the same as ECO run 6). At
07:09, 7 of its 9 parts had ended with no marker (back, front, wells and
extra parts 1, 2, 3 and 5, the last at 06:05), and extra parts 0 and 4
were still running. On the release 1.1 GDS the whole deck took 5 hours 24
minutes, so it was still running when this record was written, and it
counts as a failed check for release 1.2.1.

Leaf-skew check
---------------

Run on a copy of the ECO's DEF in which one new leaf buffer was made a
``sg13g2_buf_1``, the check still passed, because it took the spread of all
registers, the new ones included. It now compares the new leaves with the
other registers and fails on that input::

   leaves: clk    160 new registers 3.275 to 3.543 ns, other  8603 registers 3.213 to 3.436 ns (spread 0.223)
   leaves: FAIL clk new registers lie 0.107 ns outside the old spread, beyond the 0.15 ns bound

Bench of revision 2
-------------------

The bench of revision 2 gained three checks, each seen failing once on a
bad input in a scratch copy, and then restored:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - failure
   * - SPREAD written at each pclk offset 0 to 5 of a configuration transfer (5 cycles, read back one cycle at a time), and the bank that each write reaches
     - the beat delayed by 40 clk, so it sees the new bank; an RTL copy that drops a write made during a busy transfer; STATUS bit 2 expected inverted
     - ``record for sample count 126 (case count 126) is not expected``; ``case limits: no record for sample count 108``; ``STATUS 0x00000006 right after a SPREAD write, bit 2 must be set``
   * - SPREAD written at each offset 0 to 11 of the transfer after rst_n, presetn and both, each at the 200 ns minimum
     - the written value with its athwartship field cleared; the same RTL copy
     - ``record for sample count 10 (case count 10) is not expected``; ``case limits_reset: no record for sample count 20``
   * - cases edges1 to edges3 (seeds 1101, 1103, 1104): angle spreads that wrap past plus and minus 180 degrees with two limits, limits of 0, 1 and 0xFFFF
     - the edges3 limit one below its wrapped spread
     - ``case edges3: no record for sample count 50``

Sign-off's bench (16 items), coverage (lines 98.7%, branches 97.1%) and
mutants (30 of 30 and 20 of 20 caught) pass on the revision 2 RTL, and its
gate simulation (24 items) on the ECO's final netlist.

Misses and open points
----------------------

- The cell placed 144.4 um from its target was not traced. Setup meets the
  target with it.
- The pclk leaves reach 2.011 ns, 8 ps after the latest other pclk register.
  The check passes on the 0.15 ns bound.
- For its setup repair, the repair script leaves ends below +0.40 ns whose
  worst path has no patch cell out with temporary exceptions, which it
  removes afterward. On run 6 there were none.
- The choice between patch ways rests on signatures around one solver model
  a difference, so a cheaper way can be missed. Every way used is proved,
  and sign-off's equiv and rtl checks prove the result. The rtl check leaves
  467 of 29,646 points to random cycles (multipliers), as before.
- The solver's 2 s proofs of unchanged inputs vary with load; ABC settles
  the rest, so the patch stays the same.
- The presetn and both-resets sweeps show that SPREAD takes the write at
  each offset, but not that the transfer after the reset sends it again,
  because the case's other setup writes send the whole bank anyway. Only the
  rst_n sweep catches a lost transfer. The transfer and reset lengths were
  measured at the nominal clocks only. Angles are even, so the limit of 1
  is met by a spread of 2, and a one-sample echo can't be turned by SPREAD.
