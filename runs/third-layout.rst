Third layout: fitted RC, early SRAM clock, target stream in the east
====================================================================

Run: the flow of the RTL of 405904d with the outline taken as frozen, the
target stream pins east of the south row, the layer RC table fitted to the
second layout's extraction, and the SRAM clocks 0.9 ns ahead of the
registers (commits eef917c, f66e506 and 51220c5). It reached GDS, and the
sign-off command ran parasitics, slack, electrical and clocks.

The floorplan reported the frozen core at 51.95% utilization. The clock step
moved each SRAM clock pin 7 to 10 tree levels up::

    sram clock: u_hist3.u_macro     9 levels up, arrival 2.328 ns, was 3.386 ns
    sram clock: u_replica.u_macro   9 levels up, arrival 2.455 ns, was 3.392 ns

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - third layout
   * - setup at slow (sign-off)
     - +0.811 ns
     - +1.535 ns
   * - hold at fast (sign-off)
     - +0.038 ns
     - +0.072 ns
   * - RC, R used / extracted, Metal1 to Metal5
     - 12.5 to 1.4
     - 1.00 on every layer
   * - RC, C used / extracted, Metal1 to Metal5
     - 1.30, 1.13, 1.11, 1.28, 0.59
     - 0.97, 0.94, 1.09, 0.95, 1.09 (flow's SPEF)
   * - endpoints within 0.4 ns (margin 0.30 ns)
     - 64.2%
     - 27.9%

The electrical check failed on five scan ports::

    fail port_buffers: 5 ports meet logic with no buffer or pad between:
      scan_in[7], scan_out[0], scan_out[1], scan_out[2], scan_out[4]

The ports were constant or unread when the flow buffered its ports, and the
lower wire resistance left no repair buffer on the chain ends. The scan stitch
now buffers every scan port (a510dd9).

The RC figures above were read against the flow's own final SPEF. Against
sign-off's extraction of the same layout, Metal3 and Metal5 capacitance read
1.17 and 1.20. Sign-off's extraction judges the block, so the correlation
checks now read it, and the table was fitted again to it (e7c6bca).

The stage-margin figure fell, and its median moved to +0.45 ns. Two classes
made the misses. The 107 recovery endpoints of the reset distribution ended
1.4 to 3.7 ns worse than placement timed them, because the repair after the
tree removed 2,118 placement buffers and rebuilt the reset tree from 7 levels
at u_peak.history_valid[5] to 27. Datapath endpoints ended 0.6 to 1.0 ns
better, after the same repair resized 7,420 cells. The flow now keeps the
placement's buffer trees (SKIP_BUFFER_REMOVAL), and the placement margin went
to the median, -0.15 ns (c873f87).
