Release 1.2: revision 2 as an ECO
=================================

Revision 2 adds the athwartship spread limit in SPREAD bits 31 to 16. It was
built as an ECO on the routed database of release 1.1 (``eco/6_final.odb`` of
commit eadcc7d's flow, DEF sha256 dfb29a0f5e1c5f1d), after an independent
review of the plan (design review, section Revision 2 review). Every figure
below names the run that made it.

Patch
-----

``patch_cones.py`` compared the release layout's netlist with the synthesis
of the patched RTL (55,647 cells, 192 registers more than release 1.1). The
synthesis restructured much logic that did not change, so 6,227 register and
macro inputs differ in structure alone. The solver proved most of them equal
in 2 s each and ABC's equivalence check the rest at once, mostly multiplier
partial products::

   patch: 6227 sinks differ in structure alone: 5993 proved equal, 10 proved changed, 224 undecided in 2 s
   patch: the 224 undecided sinks were proved equal by SAT sweeping
   patch: 192 new registers, 403 changed register, gate or macro inputs
   patch: 214 nets of the changed cones proved equal to layout nets, 16 not
   patch: 843 cells to add (192 registers, 651 logic), 19 existing inputs to reconnect, 203 layout nets reused

The 19 reconnected inputs are the next states of ``u_apb.prdata`` bits 31 to
16 and 1 to 0 (read-back and ID) and of ``u_peak.accepted``, which is what
the plan expected. Random simulation alone never reads address 0 with
``psel`` high, so the ID bits came only from the proofs (review finding E3).
The lines above are from the clean ``make signoff`` of commit 7263935. The
counts of the solver's 2 s proofs vary a little with the machine's load
(5,988 to 5,999 in these runs), and ABC settled the rest each time, so the
fourth ECO run and the clean run wrote the same patch, byte for byte.

Layout
------

``patch_layout.tcl`` placed the new cells where their connected cells pull
them and legalized them with every start cell locked (largest move 221 um),
joined reused signals at their nearest net with room, and split new nets
over the fanout limit. ``patch_clock_scan.tcl`` added 24 leaf buffers and
stitched the registers one part a chain::

   patch: 843 new nets, 19 inputs moved off their nets, 139 buffers or ties added for fanout
   patch: 9 buffers added on new nets over the fanout limit
   patch: 131 cells removed: _047477_ _048403_ ...
   patch: chains before: 0:1229 1:1229 2:1229 3:1229 4:1229 5:1229 6:1229 7:341
   patch: chains after: 0:1251 1:1252 2:1252 3:1252 4:1252 5:1252 6:1252 7:373, 9136 registers
   patch: 1426 nets routed again
   patch: antenna check after routing: 0 nets in violation
   patch: 0 start cells moved

The release post-route repair then ran on sign-off's extraction of the
patched layout. It found the new acceptance path short and fixed it::

   before  slow  setup -0.889 ns, hold +0.315 ns
   before  fast  setup +2.956 ns, hold +0.083 ns
   21 cells added or resized
   after   slow  setup +0.409 ns, hold +0.326 ns (new nets estimated)

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what happened
     - fix
   * - 1
     - stopped: the tie nets of the layout are dont_touch, and a new pin was joined to one
     - a constant takes a new tie cell
   * - 2
     - all 160 clk registers went into chain 6 (1,389 registers), and buffers for fanout hung on each other in chains, so setup was -1.021 ns before the repair
     - chains by clock found from every register of a chain, and new buffers only on start nets
   * - 3
     - sign-off: two combinational loops, five new nets with up to 17 loads, and 34 registers (``u_apb.prdata``, ``u_apb.spread[31:16]``) unequal to the new netlist
     - copies kept by net (a net and its double inversion had shared one copy), and new nets split at 8 loads
   * - 4
     - sign-off OPEN: every check passes but the frozen placement (4 moved cells) and four targets
     - the 131 removed gates listed under ``[frozen] except``; the misses in signoff/pending

Run 4 is the revision 2 layout. Its sign-off (``signoff run
signoff/tse_rev2.toml --record``) ended::

   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  frozen       5 of 6 items passed
   OPEN  goals        9 of 13 items passed
   SIGNOFF OPEN tse_rev2 (not signed off): 28 passed; open: frozen, goals

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, slow, func
     - +0.821 ns
     - +0.104 ns (``u_peak.athwart_high[0]`` to ``u_peak.accepted``)
   * - hold, fast
     - +0.107 ns
     - +0.111 ns
   * - hold, slow
     - 
     - +0.354 ns
   * - power (workload, typical)
     - 53.8 mW
     - 54.9 mW
   * - static drop, VDD and VSS
     - 0.065%, 0.058%
     - 0.065%, 0.058%
   * - registers
     - 8,944
     - 9,136
   * - cell area
     - 1,061,716 um2
     - 1,080,290 um2
   * - utilization, final
     - 52.67%
     - 53.18%
   * - clk mean arrival at port registers, slow, and spread
     - 3.159 ns, 0.106 ns
     - 3.169 ns, 0.101 ns
   * - cells added, removed, resized, moved
     - 
     - 1,022, 131, 12, 4
   * - nets rerouted
     - 
     - 2,011

The new registers arrive at 3.317 to 3.494 ns on clk and 1.987 to 2.006 ns
on pclk (slow corner, ``make leaf-skew``), inside the 3.219 to 3.497 ns and
1.972 to 2.006 ns of the other registers. The own checks on the revision 2
layout passed: scan shift through all 8 chains of the final netlist (9,136
flops), the four-state bench on the RTL and the final netlist, utilization,
clock arrival at the new leaves, and the LEF, integration-constraint and
timing-model checks of its views (every arc within 20 ps).

Clean build
-----------

A clean ``make signoff NUM_CORES=8`` of commit 7263935 rebuilt release 1.1
and the ECO in 70 minutes. Its revision 2 DEF equals that of the fourth ECO
run (sha256 6002fa31ec19b9e5)::

   SIGNOFF PASS tse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  98.0% of the 1000 worst endpoints within 0.4 ns, target 95%
   PASS  RC within 10% of the extraction on every layer
   SIGNOFF OPEN tse_rev2 (not signed off): 29 passed; open: frozen, goals
   scan: 8 chains, 9136 flops, 0 chains failed, 0 other faults
   make: sign-off and own checks passed

The clock arrival at the new leaves (``scripts/leaf_skew.tcl``) was added to
the own checks after that commit and was run on that build's layout and
extraction by hand, with the result above.

Extra deck rules
----------------

``signoff run signoff/tse_extra.toml --only drc`` on the release 1.1 GDS,
started at 18:31, passed with no marker after 19,444 s. The same with ``-D
variant=rev2`` on the release 1.2 GDS (same DEF as above), started at 21:52,
had 7 of 9 parts ended with no marker at 00:33, with extra parts 0 and 4
still running. It counts as a failed check for release 1.2.

Misses and open points
----------------------

- Four targets of the plan are missed (signoff/pending): 1,022 cells added
  against 1,000, 131 removed against 60, 4 moved against 0 and 2,011 nets
  rerouted against 2,000. The removals come from the read-back multiplexer,
  which the patch copies whole because the new synthesis built it
  differently, and from the acceptance logic, whose cone is copied whole as
  well (60 and 71 of the 131, as counted in the review of the second
  attempt, design review, section Revision 2 second attempt review). The moves come from the release repair script, which lets
  a resized cell move in legalization.
- Setup slack fell from +0.821 to +0.104 ns on the new acceptance path,
  whose copied logic was placed up to 221 um from where the averaging put
  it.
- The patch script's proofs rest on the solver and on ABC. A proof that ends
  neither way takes the input as changed, and sign-off's equivalence checks
  prove the result. The rtl check left 467 of 29,646 points to random
  cycles (multipliers), as 467 of 29,070 did on release 1.1.

The release run on revision 2 (``signoff run signoff/tse_rev2.toml --release``
on the clean build) ended ``SIGNOFF FAIL tse_rev2: 29 passed; failed: frozen,
goals``, because the release bars allow no open item. CI (``bash .ci/run``)
passed on commit 8950834 from a clean clone with an empty HOME in 789 s.
