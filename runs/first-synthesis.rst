First synthesis and the lane count
==================================

Run: ``make synth`` with ``N_MAC`` = 1, 2 and 3 on the RTL of commit 405904d
(slow corner Liberty, technology LEF, registers kept), results in
``build/synth*/summary.txt``. This run decided the lane count and the outline.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - N_MAC
     - cells
     - without buffers
     - flops
     - cell area (um2)
     - area with scan flops (um2)
   * - 1
     - 55,829
     - 52,564
     - 9,284
     - 886,225
     - 1,021,325
   * - 2
     - 59,686
     - 56,415
     - 9,566
     - 933,521
     - 1,072,816
   * - 3
     - 63,776
     - 60,222
     - 9,911
     - 987,727
     - 1,132,087

The scan swap replaces each flop with its scan twin one for one, so the count
does not change and the area grows by about 14.5 um2 a flop. Every count is
well above the planned 32,000 cells, and N_MAC = 1 comes nearest, so the RTL's
default is one lane and the replica limit is 112 taps. The bench's lane-count
run (``make bench-nmac``) keeps N_MAC = 2 and 3 working.

About half of the cell area is flip-flops. The largest groups are the peak
detector's 16-entry target queue and 16-sample history (about 2,800 flops),
the crossings and register file (about 700), the output FIFOs and the matched
filter's pipeline. The plan's estimate of 37,000 cells did not count these
registers at their full width. The locked cell limit (64,000) holds the count,
and the difference from the requirements' estimate is listed in
signoff/pending.

Outline (design review R11)
---------------------------

The floorplan script measures utilization on the netlist as it will stand
after the floorplan steps, with the scan swap counted:

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - cells from synthesis
     - 55,829
     - 886,592
   * - synthesis buffers removed
     - 3,265
     - -31,567
   * - tie cells added
     - 6,349
     - 46,079
   * - flops swapped to scan
     - 9,284
     - 134,759
   * - macros
     - 10
     - 879,502
   * - total
     -
     - 1,915,365

At 52% the core needs 3,683,395 um2. A 4:1 core snapped to whole sites and
rows is 3,838.56 x 960.12 um (51.97%), and the die is 3,874.08 x 997.92 um.
The north row needs 3,077.68 um and the south row 2,950.08 um, so both fit
and the narrow-core fallback of review R10 is not used.

Timing at synthesis
-------------------

Synthesis estimated about -0.6 ns on the FFT's twiddle half-products and
-1.15 ns on the angle unit's shared multiplier at N_MAC = 1 before any layout
repair. Placement repaired both (see the first layout record).
