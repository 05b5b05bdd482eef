Integration notes
=================

The block ``tse`` is a flat hard macro on IHP SG13G2, 3,874.08 x 997.92 um,
placed between the receiver front-end to the north and the ping store and host
bridge to the south. It contains ten SRAM macros and runs on two asynchronous
clocks. These notes tell you what the chip must provide and what the block
hands over. The ports, registers and ordering rules are in the interface
specification, and the outline, pins and grid in the specification, section
Floorplan. Every figure below comes from the seventeenth layout (runs/, release
1.1 record) unless a row names another run.

Release 1.2.1 (revision 2) is the same layout with the revision 2 ECO. Its
pins, outline, supply stripes and every cell of release 1.1 but 42 removed
gates stay where they were, and no cell of release 1.1 moved, so the pin
table and the grid hold for both. ``make rev2-views`` writes its views into
``build/rev2/views``. On its whole sign-off the clk port registers arrive at
3.164 ns on average at the slow corner with a spread of 0.102 ns, the pclk
ones at 1.894 ns with 0.016 ns, the least hold slack is +0.111 ns at the
fast corner, and the static drop is 0.065% on VDD (release 1.2.1 record).
Release 1.2 was a first build of the same revision, with the same pins and
chains. The chains below are longer by the 192 new registers.

The derivative tse_mac2 (release 1.3, two multiply lanes) is a layout of its
own in the same die and core. Its ports, pin shapes, pin order and outline
equal release 1.1's: sign-off's frozen check compares its layout with
release 1.1's, and ``make mac2-pins-check`` compares both LEF views (373
pins, 473 shapes). So the pin table below and the supply stripes hold for it
too, and the chip can take it in release 1.1's place. ``make views
LEVEL=tse_mac2`` writes its views into ``build/mac2/views``. On its whole
sign-off (third layout of tse_mac2, release 1.3 record) the clk port
registers arrive at 3.404 ns at the slow corner and the pclk ones at
2.166 ns, with a port skew of 0.110 ns, the least hold slack is +0.127 ns at
the fast corner, the drop is 0.062% on VDD at 61.8 mW on the 224-tap
workload, and its chains hold 1,292 or 1,293 flops (chains 0 to 6, clk) and
373 (chain 7, pclk), 9,419 in all. Balance your tree for its arrivals, which
are later than release 1.1's, if you swap it in.

Pins
----

The macros block Metal1 to Metal4 along both long edges, so the north and
south pins stand in stretches of edge that no macro covers. The LEF gives the
exact positions.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - stretch of edge (x, um)
     - clock
     - budget in func
   * - north
     - clk, rst_n, in_valid, in_ping, in_data[127:0]
     - Metal2
     - north gap, 1,298 to 1,448 (clk at 1,373)
     - clk
     - 3.5 ns input
   * - south
     - ang_valid, ang_ping, ang_data[63:0], ang_ready
     - Metal2
     - south gap beside u_ring
     - clk
     - 3.9 ns output, 3.9 ns input on ang_ready
   * - south
     - tgt_valid, tgt_last, tgt_data[63:0], tgt_ready
     - Metal2
     - 2,993 to 3,851
     - clk
     - 3.9 ns output, 3.9 ns input on tgt_ready
   * - west
     - pclk, presetn, paddr[15:0], psel, penable, pwrite, pwdata[31:0], prdata[31:0], pready, pslverr
     - Metal3
     - between the macro rows
     - pclk
     - 9 ns input and output
   * - west
     - scan_en, scan_mode, scan_in[7:0], scan_out[7:0]
     - Metal3
     - between the macro rows, each chain's pair at the height of its share of the band
     - clk, pclk
     - 3.5 ns input, 3.9 ns output in func, 10 ns in shift

Each budget counts from the mean clock arrival at the block's port registers,
and assumes an sg13g2_buf_2 driving each input and 20 fF on each output. The
integration constraints that ``make views`` writes (tse.sdc) give the budgets
as plain delays against the clock pins, moved by the mean late and early
arrival over all of the block's registers (SRAM macros left out) that ``make
views`` measures on sign-off's extraction. Section Scan lists them. The
table below gives sign-off's own mean arrival at the port registers.

Clock arrival at the port registers
-----------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - clk, mean arrival
     - clk, spread at port registers
     - pclk, mean arrival
     - pclk, spread at port registers
   * - slow (1.08 V, 125 C)
     - 3.159 ns
     - 0.106 ns (677 registers)
     - 1.886 ns
     - 0.010 ns (155 registers)
   * - typical (1.2 V, 25 C)
     - 1.972 ns
     - 0.065 ns
     - 1.207 ns
     - 0.010 ns
   * - fast (1.32 V, -40 C)
     - 1.326 ns
     - 0.044 ns
     - 0.843 ns
     - 0.010 ns

The spread is the largest distance of a port register's arrival from the
mean, as sign-off's clock check reports it. The ten SRAM clock pins are
clocked 1.0 to 1.2 ns (slow) ahead of the registers by design, and no SRAM pin
is a port.

Hold margin
-----------

The post-route repair keeps at least 0.1 ns of hold at every register and
SRAM input at the slow and fast corners, on sign-off's own extraction. The
least hold slack in sign-off is +0.107 ns at the fast corner. That margin is
the block's allowance for flat timing at the chip, where the block's clock
tree meets the chip's, and for the chip's own extraction of the block's
wires. Keep the skew between the chip's clk and pclk drivers and the block's
clock pins out of that allowance.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - you provide
   * - clk
     - 115.2 MHz (8.68 ns) in func, 25 MHz in shift
   * - pclk
     - 50 MHz (20 ns) in func, 25 MHz in shift, asynchronous to clk
   * - rst_n, presetn
     - active low, asserted at any time, at least 200 ns low, released in any order
   * - scan_en, scan_mode
     - both 0 in func, both 1 in shift

Each reset may be used alone. The block synchronizes each release through two
stages in the domain it resets, and each domain takes the other's reset as
data, so no order between them is needed. The integration constraints bound
each reset pin's path inside the block by 8.68 ns and give what that leaves
outside (rst_n 7.53 ns and presetn 7.93 ns at the slow corner). The timing
models hold no arc for the resets.

After a core reset (rst_n), STATUS bit 0 is set and the contents of u_replica,
u_refgain, u_beam_along and u_beam_athwart are no longer valid. The host must
reload the replica and all tables before the next ping, then write 1 to STATUS
bit 0 to clear it. After a change of the configuration registers, the host
must wait until STATUS bit 2 is clear before it starts the next ping.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain, release 1.2.1
     - release 1.1
     - ports
   * - 0
     - clk
     - 1,251
     - 1,229
     - scan_in[0], scan_out[0]
   * - 1 to 6
     - clk
     - 1,252
     - 1,229
     - scan_in[6:1], scan_out[6:1]
   * - 7
     - pclk
     - 373
     - 341
     - scan_in[7], scan_out[7]

Every flop is on a chain (9,136 in all in release 1.2.1, 8,944 in release 1.1), each chain runs on one clock, and no
chain needs a lockup latch. scan_en selects the scan path and enables every
clock gate. scan_mode hands rst_n and presetn straight to the registers'
resets, bypassing the synchronizers, so the tester controls the resets in
shift and capture. In func both pins must stay 0, and scan_in[7:0] is then
unread. Each scan port has a buffer beside its pin.

In shift, scan_en and scan_mode are 1 and clk and pclk run at 40 ns. Each
scan port then has a budget of 10 ns, counted from the block's mean clock
arrival at the registers of its chain's clock (clk for ports 0 to 6, pclk
for port 7). Data at scan_in must reach the pin within 10 ns after the late
arrival, and must not change before the early arrival, or the chain's first
flop misses hold. At scan_out the block leaves your path to the capturing
register 10 ns, counted back from the late arrival of the next edge.

In shift, scan_mode also hands rst_n and presetn to the reset of every
register that has one (3,699 and 227 registers in release 1.1), so the bound
of 8.68 ns from each reset pin leaves much less outside the block than in
func. Keep your reset path to each pin within the margin below while the
block is in shift.

The table gives the shift arrivals and margins that the integration
constraints hold, measured in make views on sign-off's extraction of each
layout (level, DEF sha256). The arrivals are means over the block's
registers, with the SRAM macros left out, and equal those of func.

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - clk early, late
     - pclk early, late
     - rst_n margin
     - presetn margin
   * - tse release 1.1, dfb29a0f5e1c5f1d
     - slow
     - 2.911, 3.217 ns
     - 1.687, 1.864 ns
     - 2.069 ns
     - 4.801 ns
   * - tse release 1.1, dfb29a0f5e1c5f1d
     - typical
     - 1.823, 2.014 ns
     - 1.087, 1.201 ns
     - 4.578 ns
     - 6.290 ns
   * - tse release 1.1, dfb29a0f5e1c5f1d
     - fast
     - 1.232, 1.362 ns
     - 0.768, 0.849 ns
     - 5.998 ns
     - 7.147 ns
   * - tse_mac2, 88f10829caaa35ea
     - slow
     - 3.155, 3.487 ns
     - 1.879, 2.076 ns
     - 2.252 ns
     - 5.127 ns
   * - tse_mac2, 88f10829caaa35ea
     - typical
     - 1.972, 2.179 ns
     - 1.210, 1.338 ns
     - 4.721 ns
     - 6.495 ns
   * - tse_mac2, 88f10829caaa35ea
     - fast
     - 1.331, 1.471 ns
     - 0.856, 0.946 ns
     - 6.137 ns
     - 7.276 ns
   * - tse revision 2, b7f2c235066a7058
     - slow
     - 2.915, 3.222 ns
     - 1.694, 1.873 ns
     - 2.068 ns
     - 3.864 ns
   * - tse revision 2, b7f2c235066a7058
     - typical
     - 1.825, 2.017 ns
     - 1.092, 1.207 ns
     - 4.577 ns
     - 5.736 ns
   * - tse revision 2, b7f2c235066a7058
     - fast
     - 1.234, 1.364 ns
     - 0.771, 0.852 ns
     - 5.998 ns
     - 6.810 ns

Power
-----

The supply pins are the VDD and VSS stripes on TopMetal1, 51 pin shapes each,
running across the whole block. Connect them with your TopMetal2 straps where
they cross. The block draws nothing on TopMetal2, so you may route over the
whole block on that layer.

Sign-off computed the static drop with ideal supplies on all 51 pin shapes of
each net, at 53.8 mW on the workload: 0.065% on VDD and 0.058% on VSS. Your
feed points and TopMetal2 straps are not known here, and your drop adds to
the block's. Keep the chip's drop to each TopMetal1 stripe within 2.8% of
1.2 V, so that the sum stays within the specification's 3%.

Views
-----

``make views`` writes every view from the signed layout into build/views.
None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - tse.gds
     - layout with the SRAM macros merged in
   * - LEF
     - tse.lef
     - abstract with pins, supply stripes and obstructions on Metal1 to Metal5 and TopMetal1, nothing on TopMetal2
   * - Liberty
     - tse_slow.lib, tse_typ.lib, tse_fast.lib
     - func-mode timing models at the slow, typical and fast corners, each written in a session of its own
   * - Liberty
     - tse_shift_slow.lib, tse_shift_typ.lib, tse_shift_fast.lib
     - shift-mode timing models at the same corners, each written in a session of its own
   * - netlist
     - tse.v
     - scan-stitched netlist of the signed layout
   * - SPEF
     - tse_slow.spef, tse_typ.spef, tse_fast.spef
     - sign-off's OpenRCX extraction for each corner
   * - SDC
     - tse.sdc
     - integration constraints for func and shift, standing alone, with the mean late and early arrivals over the block's registers and the reset margins of each mode and corner as numbers

Set TSE_MODE to func or shift (default func) and TSE_CORNER to slow, typ or
fast (default slow) before you read tse.sdc, and read the model and SPEF of
the same mode and corner. Each mode holds its own clocks, case analysis on
scan_en and scan_mode, scan budgets and reset margins, and times every other
port at its func budget. The models of both modes hold the same arcs, the
scan ports' included, because the timer checks the scan input of every scan
flop whatever scan_en is. Their delays and checks differ by less than 1 ps.

The kit's extraction rules hold one nominal model, so the three SPEF files
carry the same wires. Sign-off times the slow corner with their capacitance
times 1.12 and the fast one times 0.88. The kit's fast corner is -40 C for the
cells and -55 C for the SRAMs, and the fast views pair the two.

What was checked
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - how it was obtained
   * - pins, layers, outline
     - the LEF check on the written abstract, and the floorplan check on the placed design
   * - clock arrivals and spread
     - sign-off's clock check at each corner, on the extracted layout
   * - hold margin
     - sign-off's slack check at the slow and fast corners
   * - timing models
     - compared arc by arc with the block's own timing in the same mode at the same corner on the same extraction, within 20 ps (in shift at most 8.7 ps apart on release 1.1 and revision 2 and 9.3 ps on tse_mac2, each at the slow corner), and in shift every scan port must have its setup and hold checks or both output arcs in the model and the block
   * - integration constraints
     - read in func and shift at each corner against the block's own constraints of the same mode: every port constrained, every command but the port delays and drivers the same, and each port delay equal to the block's budget moved by the measured arrival
   * - shift arrivals and reset margins
     - the block's own constraints in shift at each corner on sign-off's extraction, after a check that every path from the reset pins ends at an asynchronous reset, at a pin that case analysis stops, or at the data pin of a flop whose scan enable is held at 1
   * - static drop
     - sign-off's IR analysis with ideal supplies on the TopMetal1 pins (an estimate of your case)
   * - SRAM timing
     - the kit's Liberty models of the macros at each corner, read as given
