Runs
====

Each row is one run of the flow on the whole block, at the slow corner in func
unless a column says otherwise. Slack and hold are in ns, area is the standard
cell area in um2. The records beside this table give the reports and the
decisions that followed.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold (fast)
     - overflow
     - DRC
     - cell area
     - record
   * - first synthesis, N_MAC = 1, 2, 3
     - 405904d
     - synthesis
     - -1.15 (estimate)
     -
     -
     -
     -
     - 886,225 at N_MAC = 1
     - first-synthesis.rst
   * - first layout, placement
     - 405904d
     - detailed placement
     - +0.67
     - 0
     - 613 endpoints before the tree
     - 0
     -
     - 1,035,863
     - first-layout.rst
   * - first layout, global route
     - 405904d
     - global route
     - +0.39
     - 0
     - 0 endpoints
     - 0
     -
     -
     - first-layout.rst
   * - first layout, sign-off
     - 405904d
     - GDS, whole sign-off
     - +0.811
     - 0
     - +0.038
     - 0
     - 0
     - 1,128,042
     - first-layout.rst

   * - second layout, sign-off
     - 405904d
     - GDS, whole sign-off
     - +0.49 (flow)
     - 0
     - -0.0006
     - 0
     - 0
     -
     - second-layout.rst
   * - third layout, quick sign-off
     - 405904d
     - GDS, slack, electrical, clocks
     - +1.535
     - 0
     - +0.072
     - 0
     -
     -
     - third-layout.rst
   * - fourth layout, quick sign-off
     - 0bbd460
     - GDS through the post-route repair, slack, electrical, clocks
     - +1.023
     - 0
     - +0.087
     - 0
     -
     -
     - fourth-layout.rst
   * - fifth layout, quick sign-off
     - 0bbd460
     - GDS through the post-route repair, slack, electrical, clocks
     - +1.031
     - 0
     - +0.085
     - 0
     -
     -
     - fourth-layout.rst
   * - sixth layout, quick sign-off
     - 0bbd460
     - GDS after a post-route repair, slack, electrical, clocks
     - +1.242
     - 0
     - +0.133
     - 0
     - 0 (router)
     -
     - sixth-layout.rst
   * - seventh layout, release 1.0 (commit 1074ae8)
     - 0bbd460
     - GDS, whole sign-off and own checks
     - +1.242
     - 0
     - +0.133
     - 0
     - 0
     - 1,090,750
     - release-1.0.rst
   * - eighth layout, placement repair, correlation
     - 0bbd460
     - GDS through the post-route repair, correlation on sign-off's extraction (82.1%)
     - -0.18 (flow, layout mode)
     -
     -
     - 0
     -
     -
     - release-1.1.rst
   * - ninth layout, correlation
     - 0bbd460
     - GDS through the post-route repair, correlation (93.4%)
     - +0.69 (flow, layout mode)
     - 0
     -
     - 0
     -
     -
     - release-1.1.rst
   * - eleventh and twelfth layouts, correlation
     - 0bbd460
     - GDS through the post-route repair, correlation (91.7%, 90.3%)
     -
     -
     -
     - 0
     -
     -
     - release-1.1.rst
   * - thirteenth and fourteenth layouts, correlation
     - 0bbd460
     - GDS through the post-route repair, correlation (94.6%, 95.7%)
     - +0.58 (flow, layout mode, fourteenth)
     - 0
     -
     - 0
     -
     -
     - release-1.1.rst
   * - fifteenth and sixteenth layouts, correlation and slack
     - 0bbd460
     - GDS through the post-route repair, correlation (97.9%), slack check
     - +0.820 (sixteenth)
     - 0
     - +0.0987 (sixteenth)
     - 0
     -
     -
     - release-1.1.rst
   * - seventeenth layout, release 1.1
     - 0bbd460
     - GDS, whole sign-off and own checks
     - +0.821
     - 0
     - +0.107
     - 0
     - 0
     - 1,061,720
     - release-1.1.rst
   * - revision 2 ECO on the seventeenth layout, release 1.2
     - 0bbd460 and eco/rev2
     - GDS, whole sign-off (OPEN) and own checks
     - +0.104
     - 0
     - +0.111
     - 0
     - 0
     - 1,080,290
     - release-1.2.rst
   * - revision 2 ECO run 5, new patch with the release 1.2 layout scripts
     - 0bbd460 and eco/rev2
     - GDS, flow report
     - -1.73 (flow report)
     -
     -
     - 0
     -
     -
     - release-1.2.1.rst
   * - revision 2 ECO run 6, release 1.2.1
     - 0bbd460 and eco/rev2
     - GDS, whole sign-off (PASS) and own checks
     - +0.592
     - 0
     - +0.111
     - 0
     - 0
     - 1,079,620
     - release-1.2.1.rst
   * - tse_mac2 first synthesis
     - 0bbd460, eco/rev2 and mac2
     - synthesis
     - -1.54 (estimate)
     -
     -
     -
     -
     - 924,145
     - release-1.3.rst
   * - tse_mac2 layout 1, release 1.1's margin and latency
     - 0bbd460, eco/rev2 and mac2
     - GDS, whole sign-off (layout checks PASS, bench at one lane FAIL)
     - +0.920
     - 0
     - +0.105
     - 0
     - 0
     - 1,134,307
     - release-1.3.rst
   * - tse_mac2 layout 2, margin and latency from layout 1
     - 0bbd460, eco/rev2 and mac2
     - GDS, whole sign-off (hold below the 0.10 ns target)
     - +0.814
     - 0
     - +0.097
     - 0
     - 0
     - 1,132,416
     - release-1.3.rst
   * - tse_mac2 layout 3, post-route hold margin 0.13 ns, release 1.3
     - 0bbd460, eco/rev2 and mac2
     - GDS, whole sign-off (PASS) and own checks
     - +0.814
     - 0
     - +0.127
     - 0
     - 0
     - 1,133,652
     - release-1.3.rst
   * - clean make signoff of 11cc5df: tse, tse_rev2 and tse_mac2 rebuilt from a new clone
     - 0bbd460, eco/rev2 and mac2
     - GDS at all three levels, whole sign-off (PASS at each) and own checks (tse_mac2 utilization FAIL)
     - +0.814 (tse_mac2)
     - 0
     - +0.127 (tse_mac2)
     - 0
     - 0
     - 1,133,652 (tse_mac2; each DEF equal to the working one)
     - release-1.3.rst
   * - tse_mac2 release 1.4 synthesis, clock gates of synthesis
     - 7283cbf, eco/rev2 and mac2
     - synthesis (824,326 um2, 45,641 cells)
     - -1.71 (estimate)
     - 
     - 
     - 
     - 
     - 824,326
     - release-1.4.rst
   * - tse_mac2 release 1.4 layout 1, release 1.3's margin and latency
     - 74194bb
     - GDS, whole sign-off (goals: final utilization 52.52%) and own checks
     - +0.724
     - 0
     - +0.111
     - 0
     - 0
     - 1,056,188
     - release-1.4.rst
   * - tse_mac2 release 1.4 layout 2, sg13g2_buf_2 leaves, margin and latency from layout 1
     - 08b4842
     - GDS, utilization (final 52.62%)
     - 
     - 
     - 
     - 0
     - 
     - about 1,059,800 (52.62%)
     - release-1.4.rst
   * - tse_mac2 release 1.4 layout 3, gate groups stitched together
     - fabfa4f
     - GDS, whole sign-off and own checks (margin correlation 94.9%, leaf skew FAIL)
     - +0.404
     - 0
     - +0.127
     - 0
     - 0
     - 1,054,625
     - release-1.4.rst
   * - tse_mac2 release 1.4 layout 4, gate clock pins planned from layout 3
     - 6dac026 (same DEF at the 0.194 ns margin of the head)
     - GDS, whole sign-off and own checks (leaf skew FAIL)
     - +0.750
     - 0
     - +0.126
     - 0
     - 0
     - 1,050,928
     - release-1.4.rst
   * - tse_mac2 release 1.4 layout 4 with its leaves sized in the post-route repair, release 1.4
     - 76c9cc7
     - GDS, whole sign-off and own checks (all pass)
     - +0.750
     - 0
     - +0.125
     - 0
     - 0
     - 1,051,082
     - release-1.4.rst
   * - release 1.4 layouts rebuilt from an empty build, tse_mac2 with the placement margin 0.28 ns, release 1.4.1
     - 9b8fd9e
     - GDS of the three levels, whole sign-off and own checks (tse_mac2 margin correlation 91.6%, FAIL)
     - +0.750
     - 0
     - +0.125
     - 0
     - 0
     - 1,051,082
     - release-1.4.1.rst
   * - release 1.4.1 layouts rebuilt from an empty build, sign-off with the reset testbench and the faults check, release 1.4.2
     - 8565fcb
     - GDS of the three levels, whole sign-off and own checks (tse_mac2 margin correlation 91.6%, FAIL)
     - +0.750
     - 0
     - +0.125
     - 0
     - 0
     - 1,051,082
     - release-1.4.2.rst

The first layout's sign-off row is SIGNOFF PASS, with both correlations
missed. The second layout improved the stage-margin figure but missed hold by
0.6 ps at one SRAM input, so it was not kept. The third to sixth layouts
closed the RC correlation and moved the stage-margin figure, and the seventh
layout was release 1.0. The eighth to seventeenth layouts moved setup repair
to placement and closed the stage-margin correlation (98.0% on the
seventeenth). The seventeenth layout, release 1.1, is the one whose figures
signoff.csv now holds. The tenth layout equals the ninth up to global route
and was not measured. The first revision 2 ECO row is the fourth ECO run on
the seventeenth layout (release 1.2). ECO runs 5 and 6 are the second
attempt, and run 6 (release 1.2.1) is the one whose figures are the rows named tse_rev2 in
signoff.csv.

The tse_mac2 rows are the derivative's own layouts, numbered from one. Its
first layout measured the margin and latency for the later ones, the second
missed the hold target by 3 ps, and the third, release 1.3, is the one whose
figures are the rows named tse_mac2 in signoff.csv.

The release 1.4 rows are the derivative's layouts of that release, numbered
from one. The first measured the new netlist with release 1.3's margin and
latency, the second and third tried leaf buffers and scan order against the
final utilization and hold cells, and the fourth plans the clock of the
gates of synthesis. Runs with the placement margin that the fourth gave
(0.19 ns, then its exact centring figure 0.194 ns) made the same DEF, since
placement repaired no path at any of these margins. Release 1.4 recorded
the reading at 0.194 ns, a margin fitted on that same layout, and release
1.4.1 judges the layout with the 0.28 ns margin it was built with (91.6%). The last row is the fourth layout again with
the post-route repair sizing the ten leaves whose registers arrived outside
the other clk registers' spread; it is release 1.4, and its figures are the
rows named tse_mac2 in signoff.csv.
