Release 1.4.1: shift-mode views and the derivative's margin as built
====================================================================

Release 1.4.1 keeps the three layouts of release 1.4: release 1.1 (DEF
sha256 dfb29a0f5e1c5f1d), revision 2 (b7f2c235066a7058) and tse_mac2
(88f10829caaa35ea). It adds hand-off views for scan shift, judges the
derivative's stage-margin correlation with the placement margin that its
layout was built with, puts the derivative's margin table through the
technology set-up's checks, and corrects the interface specification and the
specification where they disagreed with the block. Every figure below names
the run that made it.

Stage-margin correlation of tse_mac2
------------------------------------

The release layout of tse_mac2 was built with a placement margin of 0.28 ns,
the median of routed minus placed slack on the first layout of release 1.4.
On that layout the correlation read 91.6%, with the median at +0.086 ns.
Release 1.4 then fitted the margin again on the release layout itself (0.194
ns) and read 95.1% there. A margin fitted on the endpoints it is judged on
measures only their spread around their own median, and shows nothing of
how well the margin predicts a layout, which is what the margin table is for
(specification, sections Stage margins and RC correlation, and Area
recovery of tse_mac2).

A layout built with 0.194 ns can't be a new test of it: placement repairs no
path at any margin from 0.19 to 0.28 ns (its worst slack is +1.19 ns), so
the layout comes out the same as the one the margin was fitted on (DEF
88f10829caaa35ea). The derivative's table therefore holds 0.28 ns again, the
margin the layout was built with, and the correlation is judged with it.

The whole sign-off run of commit 9b8fd9e from an empty build (see Runs)
read, in ``make margin-correlation LEVEL=tse_mac2``::

   margin: placement setup margin 0.28 ns, 1000 endpoints after routing
   within 0.4 ns                                916 (91.6%)
   median difference                             +0.087 ns
   95th percentile of the absolute difference     0.428 ns
   margin that centers the median                +0.193 ns
   within 0.4 ns at that margin                 950 (95.0%)
   FAIL  91.6% of the 1000 worst endpoints within 0.4 ns, target 95%

The worst endpoints are the enables of six gates of synthesis, whose routed
slack lies 0.82 to 0.86 ns below placed slack less the margin. Of the 84
endpoints outside the window, 45 lie below -0.4 ns and 39 above +0.4 ns.
Their causes were not diagnosed in this release.

.. list-table::
   :header-rows: 1

   * - reading on the release layout
     - margin
     - median difference
     - within 0.4 ns
   * - release 1.4 (fitted on the same layout)
     - 0.194 ns
     - -0.000 ns
     - 95.1%
   * - release 1.4.1 (margin the layout was built with)
     - 0.28 ns
     - +0.087 ns
     - 91.6%, FAIL

The miss stands in signoff/pending (``mac2-margin-correlation``), and the
project's own check keeps its bar and fails, so ``make signoff`` ends with
``sign-off failed: mac2:margin-correlation``. The spread of the 1,000 worst
endpoints about their own median leaves 95.1% within 0.4 ns even at the
centring margin, so a median that moves by 0.09 ns between layouts of the
same netlist takes the figure below the target. No layout of tse_mac2 built
with a margin fitted on an earlier one has met the target since the gates of
synthesis came in.

Margin table check
------------------

The checks that the technology set-up ran on ``flow/tech/margins.tsv`` (one
row for each of place, cts, grt and route, setup within a tenth of the core
period either way, hold from 0 to 0.3 ns, a reason of three words or more)
moved into ``flow/tech/check_margins.tcl``. The set-up runs it on its own
table, the floorplan stage on its level's table, and ``make margins-check``
(CI step ``ci-margins``) on both tables. It passes on both and failed, as it
should, on copies of the tse_mac2 table with a hold margin of 0.50 ns, an
empty reason, no grt row and a setup margin of 1.2 ns::

   margins: hold.tsv stage route hold margin 0.50 ns is outside 0 to 0.3 ns
   margins: reason.tsv stage cts has no reason
   margins: row.tsv has no row for stage grt
   margins: setup.tsv stage place setup margin 1.2 ns is outside -0.87 to +0.87 ns

The set-up writes the same platform as before (no file differs).

Views in shift
--------------

``make views`` now reads the block's constraints with ``TSE_MODE=shift`` on
the built tree at each corner, as it does in func, and writes from them the
shift-mode timing models ``tse_shift_slow.lib``, ``tse_shift_typ.lib`` and
``tse_shift_fast.lib``, one corner a session. The integration constraints
``tse.sdc`` gained a shift section, chosen by ``TSE_MODE`` (func by
default): both clocks at 40 ns, scan_en and scan_mode at 1, the scan ports'
10 ns budgets with their minimums against the shift clock arrivals, the
other ports at their func budgets, and the reset bound with the margins that
shift leaves. The func models are byte for byte those of the base run
below on all three levels.

In shift, scan_mode hands rst_n and presetn to every register reset (3,699
and 227 registers on release 1.1, 3,747 and 243 on tse_mac2 and revision
2), and each also reaches the first stage of the other domain's reset
synchronizer, whose scan enable is 1 in shift. Before it measures the
margins, ``make views`` checks that every path from a reset pin ends at an
asynchronous reset, at a pin that case analysis stops, or at the data pin of
a flop whose scan enable is held at 1, and that no reset path has a hold
check. The models keep no reset arc in either mode. The check failed, as it
should, with scan_en at 0 and scan_mode at 1 (capture)::

   rst_n reaches u_apb.u_core_up_sync.stage1$_DFF_PP1_/D, a setup check that the models would lose

Shift arrivals and margins from ``make views`` of each level on sign-off's
extraction (early and late mean arrival over the registers, SRAM macros left
out; reset margins under the block's 8.68 ns bound), in ns:

.. list-table::
   :header-rows: 1

   * - layout, corner
     - clk
     - pclk
     - rst_n margin
     - presetn margin
   * - release 1.1, slow
     - 2.911, 3.217
     - 1.687, 1.864
     - 2.069
     - 4.801
   * - release 1.1, fast
     - 1.232, 1.362
     - 0.768, 0.849
     - 5.998
     - 7.147
   * - tse_mac2, slow
     - 3.155, 3.487
     - 1.879, 2.076
     - 2.252
     - 5.127
   * - tse_mac2, fast
     - 1.331, 1.471
     - 0.856, 0.946
     - 6.137
     - 7.276
   * - revision 2, slow
     - 2.915, 3.222
     - 1.694, 1.873
     - 2.068
     - 3.864
   * - revision 2, fast
     - 1.234, 1.364
     - 0.771, 0.852
     - 5.998
     - 6.810

The arrivals of shift equal those of func on every level. The reset margins
at slow are 7.528 and 7.927 ns in func on release 1.1 and 8.111 and 8.058
ns on tse_mac2, so shift leaves the chip far less, since the bound now
covers the whole reset tree. The integration notes give every corner.

The view checks judge both modes. ``views-sdc-check`` reads ``tse.sdc`` in
func and in shift at each corner against the block's own constraints of the
same mode: every port constrained, every command but the port delays and
drivers the same, and each port delay equal to the block's budget moved by
the measured arrival. ``views-check`` compares the shift models arc by arc
with the block's own shift timing at each corner within 20 ps, and in shift
requires setup and hold checks at every scan_in and both output arcs at
every scan_out in model and block. The worst differences of the shift models
were +8.7, +2.8 and +1.8 ps (slow, typical, fast) on release 1.1, +9.3, +2.7
and +2.2 ps on tse_mac2 and +8.7, +2.7 and +1.7 ps on revision 2. Each new
check failed, as it should, on a bad input:

- ``views-sdc-check`` on a copy of ``tse.sdc`` with the shift fast clk early
  arrival lowered by 0.1 ns: ``278 port delays differ`` in shift at fast,
  while func and the other shift corners passed; and on release 1.4's
  func-only ``tse.sdc``: func passed, shift failed at slow with 8 commands
  different (the 8.68 and 20 ns clocks and the case analysis at 0).
- ``views-check`` with the shift model constraints timed in func: ``holds
  scan_en at 1, func needs 0``; and with a ``tse_shift_slow.lib`` stripped
  of its 32 scan-port timing groups: func passed, shift failed at slow with
  64 missing checks.

The func models already held setup and hold arcs at scan_in[7:0] and arcs
at scan_out[7:0], because the timer checks the scan input of every scan flop
whatever scan_en is, so the chip could time the chain ends with them. The
shift models' delays and checks lie within 1 ps of the func ones. What the
func views lacked was the shift clocks, case analysis, budgets and reset
margins, which the shift section now gives.

Documents
---------

The interface specification now counts the APB reset's refusal window as the
block does (a window access whose setup phase begins before the sixth pclk
edge after presetn rises completes with pslverr, where it said 8 pclk
cycles), names the event that ends the core-reset window (the sixth pclk
edge after the core leaves reset, at most 7 pclk cycles after rst_n rises),
defines STATUS bits 1 and 2 with its reset value 0x5, bounds a configuration
transfer (STATUS bit 2 clears at most 7 pclk + 8 clk cycles after the last
configuration write), and adds the rules on read-only writes, read-back
above the maximum, counter widths, counters before the first snapshot (0
until the seventh pclk edge after presetn rises) and queue entries. The
specification's Record section counts a target every two samples of a ping,
with the block's own unload (about one bin a cycle) and record spacing (at
least 552 cycles), and the Peak detector names the next ping's first sample
as sample n+1 of a ping's last sample. The figures were read from the RTL.
No test or run was made for them.

Runs
----

A whole ``make signoff NUM_CORES=8`` of commit 9b8fd9e (the derivative's
table back at 0.28 ns), from an empty build, ran from 16:13:58 to 18:27:15
while other runs shared the machine. It rebuilt the three layouts of release
1.4 to the same DEFs (sha256 dfb29a0f5e1c5f1d, b7f2c235066a7058,
88f10829caaa35ea) and gave SIGNOFF PASS for tse (30 passed), tse_rev2 (31
passed) and tse_mac2 (31 passed; setup +0.750 ns, hold +0.125 ns, cell area
1,051,082 um2, workload power 35.592 mW). Every own check of the three
levels passed but tse_mac2's stage-margin correlation (91.6%, above), so
make ended with ``sign-off failed: mac2:margin-correlation``. Among them:
tse_mac2's leaf skew (3.573 to 3.747 ns against the other clk registers'
3.563 to 3.748 ns), utilization 50.94% at the floorplan and 52.38% final,
the pin comparison with release 1.1's LEF, scan (8 chains, 9,418 flops) and
the four-state simulation (4 of 4). This run wrote the func views only; the
shift views and their checks came after it, on the same three layouts.

A whole ``make signoff NUM_CORES=8`` of commit e259689 from a new clone and an
empty build was started at 17:42:41. Its log showed SIGNOFF PASS for the
three levels and both view checks passing in func and shift on release 1.1,
but the machine was shut down before it ended, and its log and build were
lost with it, so it is not counted.

A whole ``make signoff NUM_CORES=8`` of commit 1b63356, the head with every
code, flow and view change of this release, from a new clone and an empty
build, ran from 19:50:07 to 21:45:56 (116 minutes, with CI sharing the
machine for its first 16). It rebuilt the same three DEFs (sha256
dfb29a0f5e1c5f1d, b7f2c235066a7058, 88f10829caaa35ea) and gave SIGNOFF PASS
for tse (30 passed), tse_rev2 (31 passed) and tse_mac2 (31 passed). Every
own check of the three levels passed but tse_mac2's stage-margin
correlation, which read the same 916 of 1,000 (91.6%, median +0.087 ns,
centring margin +0.193 ns at 95.0%), so make ended with ``sign-off failed:
mac2:margin-correlation``. On each level the integration constraints read
cleanly in func and shift and the models compared within 20 ps in both
modes (``compare: PASS in func``, ``compare: PASS in shift``), with the
shift reset margins of the table above. Release 1.1's stage-margin
correlation read 98.0%, and tse_mac2's pins equalled release 1.1's (373
pins, 473 shapes, outline equal). Later commits change records only.

CI (``env -i PATH=$PATH HOME=<empty> TERM=dumb CI=true bash .ci/run``) on a
clean clone of 4e945e5: 12 passed, 0 failed in 1,011 s (18:27:20 to
18:44:11), with the new step ci-margins first. Again on a clean clone of
1b63356: 12 passed, 0 failed in 979 s (19:50:09 to 20:06:28), beside the
clean sign-off run.

Open
----

- tse_mac2's stage-margin correlation is missed (91.6%), so tse_mac2 is not
  signed off as a whole; see above and signoff/pending.
- The view checks compare the integration constraints with the arrival
  tables that the same ``make views`` run wrote. They catch a wrong copy,
  edit or mode, not a wrong measurement.
- No view covers capture (scan_en at 0, scan_mode at 1). There the reset
  paths into the synchronizers' first stages are setup paths that the models
  drop. The requirements name func and shift as the modes.
- The mode guard of ``views-check`` reads the case analysis from the model
  constraints' text as the timer writes it.
- The block's constraints keep the func reset bound of 8.68 ns in shift, so
  the chip has 2.07 ns (2.25 ns on tse_mac2) ahead of rst_n at slow.
- The bench is locked and unchanged; the bench weaknesses of the release
  1.3 record stand.
