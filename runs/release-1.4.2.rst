Release 1.4.2: reset testbench and faults check
===============================================

Release 1.4.2 keeps the RTL and the three layouts of release 1.4.1 (DEF
sha256 dfb29a0f5e1c5f1d, b7f2c235066a7058 and 88f10829caaa35ea). It adds
the reset testbench, an extra bench of all three sign-off configurations,
and two faults that the faults check of tse plants in a copy of the project.

Cause
-----

Two one-line faults of the RTL passed every test of commit f2d2bb3:

.. list-table::
   :header-rows: 1

   * - fault
     - what it does at the ports
   * - status acknowledge at 1 instead of 0 while the link is down (tse_apb)
     - After presetn alone the core end sees the acknowledge late and sends two snapshots, so the APB side loads the first one at the eighth pclk edge after presetn rises instead of the seventh. A counter read whose setup phase ends at the eighth edge returns 0 instead of the core's count.
   * - CORDIC state without its reset (tse_cordic)
     - The CORDIC runs on the angle unit's gated clock. A core reset in mid-calculation leaves it frozen in normalization or rotation, and it resumes when the next sample starts, so the first sample after the reset gets a wrong angle.

The main testbench resets the core 150 cycles after a beat, when the CORDIC
is idle, and reads the counters after presetn too late to see the load edge.
A core reset alone can't show the first fault, because the core end sends a
snapshot of its cleared counts long before the link comes up. The main
testbench is locked, and the lock check fails if it changes, so the new
checks are a testbench of their own.

Fix
---

tb/tse_reset_tb.sv has two runs. +test=angle_reset resets the core in each
clk cycle from the beat of a large sample (whose phases take the CORDIC
about 25 cycles to normalize) until its angle beat is offered, and after each
reset compares the next sample's angle beat with the one it gives after a
clean core reset. +test=counters_presetn gives twelve presetn pulses while
OVERRUN_COUNT holds 2, and reads it with setup phases ending at every second
pclk edge from the fourth or fifth to the fifteenth after presetn rises. It
expects 0 up to the seventh edge and 2 from the eighth (interface
specification, section Registers).

The sign-off's bench check runs only design.json's testbench. The coverage
and mutants checks run the extra bench too, but report its failing run as an
error, which the faults check does not count as a catch. The faults of
tests/faults are therefore judged through ``make reset-bench``, which runs
both tests on the RTL in the simulator from registers at 0 and from X. CI
now runs the faults check of tse.

.. list-table::
   :header-rows: 1

   * - fault planted
     - run that fails
     - first message
   * - status acknowledge at 1
     - counters_presetn
     - ``OVERRUN_COUNT read with its setup phase ending at pclk edge 8 after presetn rose: done 1 pslverr 0 data 0, expected 2``
   * - CORDIC state without reset
     - angle_reset
     - ``probe after a core reset 62 clk cycles after the large beat: found 1 ang_ping 1 ang_data 0x128a0000c0000460, expected 0x128a0000b6280460``

With the CORDIC fault, resets 62 to 102 and 115 to 154 clk cycles after the
large beat change the next angle beat (81 of 158), which are the along and
athwart calculations. On the clean RTL no reset changes it.

Runs
----

CI (``env -i PATH=$PATH HOME=<empty> TERM=dumb CI=true bash .ci/run``) on a
clean clone of 8565fcb: 12 passed, 0 failed in 787 s (16:17:19 to 16:30:26).
ci-lock-bench gave lock 3, design 14, bench 16, coverage 3, mutants 2 and
faults 2 items passed, with lines 98.68% and branches 97.10%, and 100% of the
mutants caught in both draws.

``make signoff NUM_CORES=8`` of commit 8565fcb ran on a build whose three
layouts had been rebuilt from an empty build earlier the same day from
f2d2bb3 (the same DEFs as release 1.4.1, sha256 above). It redid the views
and ran the three sign-off configurations and every own check.

It ran from 16:17:19 to 17:26:02 (69 minutes, with CI sharing the machine
for its first 13) and gave SIGNOFF PASS for tse (31 passed, the faults check
now among them with both faults caught), tse_rev2 (31 passed) and tse_mac2
(31 passed). Every own check of the three levels passed but tse_mac2's
stage-margin correlation, which read the same 916 of 1,000 (91.6%) as in
release 1.4.1, so make ended with ``sign-off failed:
mac2:margin-correlation``. Release 1.1's stage-margin correlation read 98.0%,
the four-state runs, scan shift and the bench at N_MAC 2 and 3 (24 runs)
passed, and the models compared within 20 ps in func and in shift.

Not checked
-----------

- The sign-off's gate-level check runs design.json's testbench only, so the
  reset testbench was run on the RTL alone, not on a netlist.
- The faults are planted in tse only. Revision 2 and tse_mac2 share both
  lines and run the reset testbench in their coverage and mutants checks, but
  their sign-off configurations list no fault.
- counters_presetn judges the load edge at the nominal clocks only, which
  are the only ones that the interface specification gives it for, and only
  its reads at the eighth edge separate the fault from the clean RTL.
- With registers started at random values, the RTL assertion on the work
  words of the spectrum unit can fire at the first clk edge, before reset has
  acted. The sign-off's RTL runs start registers at 0, so no run shows it.

Open
----

The open items of release 1.4.1 stand: tse_mac2's stage-margin correlation
is missed (91.6%), so tse_mac2 is not signed off as a whole.
