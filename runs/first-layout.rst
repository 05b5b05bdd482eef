First layout to GDS and the whole sign-off
==========================================

Run: ``make signoff`` with the flow of commit 804555b and the RTL of commit
405904d (N_MAC = 1), the layout built by ``make place`` through ``make gds``
at 8 threads, seed 7. The sign-off report is ``build/signoff/tse/report.json``,
and its main figures are recorded in ``runs/signoff.csv`` (``signoff run
--record``). The picture is ``runs/tse_layout.png``.

Placement (design review R13)
-----------------------------

Placed timing at the slow corner in func, with scan flops, clock gates, 5%
derate, 0.26 ns of setup uncertainty and ideal clocks, met with a worst setup
slack of +0.67 ns and no failing endpoint, against the goal of -0.43 ns or
better. Before the tree, 613 endpoints missed hold, mostly the SRAM address,
data and mask inputs, whose hold time is about 0.92 ns at the slow corner.
The repair after the clock tree cleared all of them.

The SRAM read paths at placement, one a macro, from the macro clock to the
register at its pins:

.. list-table::
   :header-rows: 1

   * - macro
     - endpoint
     - setup slack (ns)
   * - u_replica
     - u_mf.replica_read[22]
     - 0.75
   * - u_hist0
     - u_mf.hist_read[115]
     - 1.12
   * - u_ring
     - u_fft.ring_word[14]
     - 1.16
   * - u_refgain
     - u_correct.refgain_word[1]
     - 1.18
   * - u_beam_along
     - u_correct.along_word[18]
     - 1.13
   * - u_work
     - u_fft.work_word[4]
     - 2.52

The worst one confirms the plan's figure for the macro's clock-to-output::

    6.81    6.81 ^ u_replica.u_macro/A_DOUT[22] (RM_IHPSG13_1P_512x32_c2_bm_bist)
    0.32    7.13 ^ max_cap17167/X (sg13g2_buf_1)
    0.21    7.34 ^ rebuffer6759/X (sg13g2_buf_2)
   -0.33    8.09   library setup time
            0.75   slack (MET)

Sign-off
--------

The whole run, both modes at the slow, typical and fast corners, ended::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    SIGNOFF PASS tse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - +0.811 ns
   * - hold slack, fast
     - +0.038 ns
   * - clock skew, clk
     - 0.134 ns
   * - port skew
     - 0.073 ns
   * - router violations, DRC markers
     - 0, 0
   * - power on the workload
     - 56.9 mW
   * - static IR drop
     - 0.074% (0.89 mV)
   * - placed cells, cell area
     - 67,566, 1,128,042 um2
   * - utilization (cells and macros over the core)
     - 54.5%

The extra IHP deck rules were left out (``[decks] extra_rules = false``),
because they ran on one core for over an hour on this die without finishing.
The IR drop is computed with ideal supplies on all 51 TopMetal1 pin shapes of
each net, since the chip's feed points are not known yet.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state simulation, RTL and synthesized netlist (``make fourstate``)
     - pass, 4 runs, no unknown output after reset
   * - scan shift through every chain (``make scan-shift``)
     - pass, chains of 1,277 to 1,278 flops on clk and 341 on pclk
   * - bench at N_MAC = 2 and 3 (``make bench-nmac``)
     - pass, every run whose replica fits
   * - utilization at the floorplan (``make utilization``)
     - pass, 51.97% (54.47% after repair and the tree)
   * - RC correlation (``make rc-correlation``)
     - miss on every layer, see below
   * - stage-margin correlation (``make margin-correlation``)
     - miss, 64.2% of the 1,000 worst endpoints within 0.4 ns

RC correlation. A least-squares fit of OpenRCX's per-net R and C over 66,398
routed signal nets, with the vias as separate terms, gives:

.. list-table::
   :header-rows: 1

   * - layer
     - R used / extracted
     - C used / extracted
   * - Metal1
     - 12.46
     - 1.30
   * - Metal2
     - 5.79
     - 1.13
   * - Metal3
     - 3.51
     - 1.11
   * - Metal4
     - 1.43
     - 1.28
   * - Metal5
     - 1.55
     - 0.59

The vias fit at 20 ohm a cut, which matches the set-up. The kit's per-layer
wire resistance appears to hold the vias' resistance too, so every layer reads
high once the vias are counted apart. The technology set-up only tightens the
kit's values, so the fitted resistances (about 0.44 ohm/um on Metal2 to Metal5)
can't be taken in without breaking that rule. Metal5's capacitance is 41% low
and can be raised to 0.146 fF/um, and Metal1's to 0.130 fF/um. That is the
next attempt. The item stays open in signoff/pending.

Stage-margin correlation. With the placement margin of 0.30 ns, the median
difference (routed minus placed with its margin) is +0.32 ns and 642 of the
1,000 worst endpoints lie within 0.4 ns. With no margin the median difference
is +0.02 ns, and 90.0% lie within 0.4 ns. The rest are paths that repair
rebuffered after placement: 20 table write registers of the correction, which
lose about 2.5 ns to new buffers, and 27 ``tgt_data`` outputs, whose long port
wires were buffered after placement and gained more than 0.4 ns. The next
attempt sets the placement margin to the median (0) and buffers the stream
ports at placement. The item stays open in signoff/pending.

Not checked in this run: the extra deck rules, and IR drop with the chip's
real feed points.
