Sixth layout: shared tie cells and the first post-route repair
==============================================================

Run: the fifth layout's flow with tie cells shared by location (a054830),
TopMetal2 left out of the metal fill (7eef54f), and the post-route repair
keeping 0.1 ns of hold (c873f87). It reached GDS through the repair, and the
sign-off command ran parasitics, slack, electrical and clocks.

The tie step left 938 of 6,356 tie cells. The repair found two endpoints under
the hold margin at the fast corner and padded the narrow ones::

    before  fast  setup +3.158 ns, hold +0.090 ns
    997 cells added or resized
    1691 nets routed again
    after   fast  setup +3.081 ns, hold +0.135 ns (new nets estimated)

Sign-off then read hold +0.133 ns at fast, within 2 ps of the repair's own
estimate, and setup +1.242 ns at slow. The router reported no violation, but
global routing found 5 antenna violations on the rerouted nets, which the
repair did not mend. The repair now runs antenna repair before detailed
routing and checks antennas after it.

.. list-table::
   :header-rows: 1

   * - layer
     - R used / extracted
     - C used / extracted
   * - Metal1
     - 1.00
     - 1.01
   * - Metal2
     - 1.01
     - 0.98
   * - Metal3
     - 1.00
     - 0.99
   * - Metal4
     - 1.00
     - 0.99
   * - Metal5
     - 1.00
     - 0.98

The RC correlation passed on a layout routed with the table fitted to the
fourth. The stage-margin correlation reached 82.6% with the -0.15 ns margin,
and 86.9% with the median margin of -0.02 ns::

    median difference                             -0.127 ns
    95th percentile of the absolute difference     0.529 ns
    within 0.4 ns at that margin                 869 (86.9%)

The recovery endpoints no longer miss. The misses left are datapath
endpoints: the CORDIC x and y registers (44 of 60 outside, routed about
0.5 ns better), the matched filter's result accumulators (21 of 48, +0.2 ns)
and the FFT write word (8 of 10, 0.6 ns worse). Their routed paths differ
from the placed ones in the clock arrival of gated branches, the clock
reconvergence credit (up to 0.26 ns) and logic that the repair after the tree
rebuilt, which placement can't foresee with ideal clocks. The placement
margin went to the median, -0.02 ns, for the next layout.
