Second layout: placement margin and layer capacitance
=====================================================

Run: the flow of commit 286cb0d with two set-up changes that were not kept,
a placement setup margin of 0 (the median of routed minus placed slack on the
first layout was +0.02 ns) and the capacitance of Metal1 and Metal5 fitted to
the first layout's extraction (0.130 and 0.146 fF/um, where Metal5 had been
41% low). It reached GDS and the whole sign-off with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - second layout
   * - endpoints within 0.4 ns (stage margins)
     - 64.2%
     - 90.1%
   * - 95th percentile of the difference
     - 0.801 ns
     - 0.471 ns
   * - Metal5 C, used / extracted
     - 0.59
     - 1.02
   * - Metal1 C, used / extracted
     - 1.30
     - 1.17
   * - placed worst setup slack
     - +0.67 ns
     - +0.77 ns
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on slack

The sign-off failed on one hold endpoint at the fast corner::

    fail hold/func/fast_1p32V_m40C: -0.000586 ns (at least 0),
      u_mf.hist_wdata[18]$_DFFE_PP_/Q to u_hist3.u_macro/A_DIN[18]; 1 of 19309 endpoints miss

The layer resistances still read 1.4 to 12 times the extraction, as on the
first layout, for the reason given there. Because the second layout is not
signed off, the changes were not kept, and the first layout stays the signed
one. The next attempt keeps these settings and adds a hold margin of a few
picoseconds at the SRAM data inputs (or a scripted ECO on the routed
database), and buffers the stream outputs at placement so that their port
wires are estimated as they are built.
