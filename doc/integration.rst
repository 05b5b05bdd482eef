Integration notes
=================

The block ``tse`` is a flat hard macro on IHP SG13G2, placed between the receiver
front-end to the north and the ping store and host bridge to the south. It
contains ten SRAM macros and runs on two asynchronous clocks. These notes tell
you what the chip must provide and what the block hands over. The ports,
registers and ordering rules are in the interface specification, and the
outline, pins and grid in the specification, section Floorplan.

Ports
-----

Every pin of an edge stands in that edge's gap between the macros, because the
macros block Metal1 to Metal4. The LEF gives the exact positions.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - budget in func
   * - north
     - clk, rst_n, in_valid, in_ping, in_data[127:0]
     - clk
     - 3.5 ns input
   * - south
     - ang_valid, ang_ping, ang_data[63:0], ang_ready, tgt_valid, tgt_last, tgt_data[63:0], tgt_ready
     - clk
     - 3.9 ns output, 3.9 ns on ang_ready and tgt_ready
   * - west
     - pclk, presetn, paddr[15:0], psel, penable, pwrite, pwdata[31:0], prdata[31:0], pready, pslverr
     - pclk
     - 9 ns input and output
   * - west
     - scan_en, scan_mode, scan_in[7:0], scan_out[7:0]
     - clk, pclk
     - 10 ns input and output in shift

Budgets count from the mean clock arrival at the block's registers. They assume
inputs driven by sg13g2_buf_2 and 20 fF on each output.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - you provide
   * - clk
     - 115.2 MHz (8.68 ns) in function, 25 MHz in shift
   * - pclk
     - 50 MHz (20 ns) in function, 25 MHz in shift, asynchronous to clk
   * - rst_n, presetn
     - active low, asserted asynchronously, at least 200 ns low, released at any time
   * - scan_en, scan_mode
     - 0 in function, 1 in shift

The block synchronizes the release of each reset itself, and each reset may be
used alone. In scan mode the reset pins drive the registers' resets directly.
Chains 0 to 6 are clocked by clk and chain 7 by pclk.

Power
-----

VDD and VSS are the vertical TopMetal1 stripes over the whole block. Connect them
with your horizontal TopMetal2 straps where they cross. The block leaves TopMetal2
free, so you can route over it on that layer. The block's static drop stays within
3% per rail, measured from the TopMetal1 stripes, and your drop on TopMetal2 adds
to it.

Views
-----

``make views`` writes every hand-off view from the signed-off routed database.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout with the SRAM macros merged in
   * - LEF
     - abstract with pins, supply stripes and obstructions
   * - Liberty
     - timing model at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V) corners
   * - netlist
     - scan-stitched Verilog netlist
   * - SPEF
     - parasitics extracted by OpenRCX
   * - SDC
     - constraints for func and shift

The SRAM timing in every view comes from the kit's Liberty files for the macros,
at typical, slow and fast. The kit's fast corner is -40 C for the cells and
-55 C for the SRAMs, so the fast corner pairs the two.

Host duties
-----------

After a core reset, STATUS bit 0 is set and the contents of u_replica, u_refgain,
u_beam_along and u_beam_athwart are no longer valid. The host must reload the
replica and all tables before the next ping, then write 1 to STATUS bit 0 to
clear it.

After a change of the configuration registers, the host must wait until STATUS
bit 2 is clear before it starts the next ping. REPLICA_LEN and SHIFT take effect
at the first beat with in_ping after the bank has reached the core, and after a
core reset every beat before that in_ping is discarded.

Still estimated
---------------

These figures rest on estimates until the runs named here replace them:

.. list-table::
   :header-rows: 1

   * - figure
     - replaced by
   * - cell count and outline
     - the first synthesis record in runs/
   * - record cycles (about 730 to 760 of 960)
     - the workload run
   * - power and static drop
     - sign-off with the workload's activity
   * - SRAM clock-to-output (about 6.8 and 5.5 ns)
     - the placed timing record in runs/, on the kit's Liberty models
