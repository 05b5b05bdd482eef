Design review
=============

The plan of ``tse`` was reviewed before design work by reviewers who had no
part in it and got only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets and reported only faults
they could show with a failing case. Each finding was checked against the plan
and the kit's views, and the plan was fixed as stated. The tables keep the
result and the test or run that covers each finding. Testbench runs are named by
their plusarg, and runs of the reset testbench are marked as such.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 4-entry target queue can't keep up. A target at p is accepted a few samples later but must wait for p+31, so with a target every two samples about 15 are waiting at once. Most are dropped and about one record per 3,400 cycles leaves.
     - serious
     - 16-entry queue, and the peak detector's estimate raised to 5,000 cells.
     - +test=workload, a target every two samples: record_cycles at most 960 and no target dropped
   * - R2
     - Long back-pressure on the target stream lets the ring overwrite a queued window. Sample p+480 rewrites word p-32, so with tgt_ready low for 2 ms a record would carry 31 newer samples under the old header.
     - serious
     - Each entry keeps its free-running sample count. A target whose window has been overwritten is dropped at load time and counted in STALE_COUNT.
     - +test=target_backpressure
   * - R3
     - A window can cross a ping start or reach unwritten ring words. A target 10 samples before a ping's end waits for samples only the next ping writes, and a target 20 samples into the first ping after reset with a short replica loads words never written (unknown in a four-state simulation).
     - serious
     - Free-running ring write count. Window samples outside the target's ping load as zero and set the clipped flag, and a new in_ping releases the waiting targets.
     - +test=pings, and the four-state simulation shows no unknown record bit
   * - R4
     - A reset of one domain leaves the toggle handshakes out of step. After rst_n alone the request is 1 and the acknowledge 0, so the next window write completes at once, before the core writes, and a replica reload after a core reset loses writes without a trace.
     - serious
     - Both ends of every crossing are cleared when either domain resets, and an access in flight ends with pslverr. S1 below sets how the clearing is done.
     - +test=resets, and +test=counters_presetn of the reset testbench for the status snapshot after presetn alone
   * - R5
     - A dropped angle beat can hide a ping start or shift the range. With ang_ready low for 2,400 cycles across a ping start the beat with ang_ping is lost, and any drop moves later samples by one range cell.
     - serious
     - ang_ping is held until a beat carries it, and the first beat after a drop is marked. S4 below completes the fix.
     - +test=angle_backpressure
   * - R6
     - A configuration bank can land in any cycle of a sample period. Landing in cycle 200 with a new L compresses q0 and q1 with one replica length and q2 and q3 with another, and a shorter L below the tap counter can overrun the period.
     - moderate
     - The bank applies at cycle 0 of a period or while the matched filter is idle, and the replica length only at in_ping.
     - +test=config and +test=race
   * - R7
     - The record budget left out the correction. With one shared multiplier the 8 multiplies of a bin make a record about 990 cycles long.
     - moderate
     - Correction at most 4 cycles a bin while u_work is unloaded. The block corrects about one bin a cycle, so records start at least 552 cycles apart.
     - +test=workload, record_cycles
   * - R8
     - One header beat can't hold its fields. Power and angles at the angle stream's widths fill all 64 bits, leaving none for the 18-bit in-ping index and the flags.
     - moderate
     - Two header beats, 18 beats a record.
     - every run compares the header fields with the model, +test=random
   * - R9
     - N_MAC = 3 was called infeasible, but a four-cycle group with a held tap reads each history macro once a cycle and the replica three times a group.
     - moderate
     - Tap-group schedule with one accumulator per quadrant. The RTL supports N_MAC 1 to 3.
     - every bench run at N_MAC 2 and 3 (make bench-nmac), in a simulation outside sign-off because sign-off overrides no parameter; N_MAC = 1 is the default that sign-off runs
   * - R10
     - The fallback for a narrow core moved a macro out of the wrong row. At 0.4 mm2 of cells the core is 3.14 mm wide, the north row needs 3.02 mm plus spacing, and moving u_refgain out of the south row doesn't help.
     - serious
     - Below 3.15 mm, u_beam_along takes u_refgain's place in the south row and u_refgain is placed in the band.
     - the floorplan script's check that each row fits before placing, and CI fails on an illegal macro
   * - R11
     - The outline was sized on cells before the scan swap, and its 1,600 cells for repair, trees, tie cells and hold buffers were too few (about 4,500 on this kit).
     - moderate
     - Utilization is measured on the scan-swapped netlist plus macros, and the repair line is 4,500 cells.
     - the first synthesis record in runs/, with cells and area with and without scan and the outline
   * - R12
     - Once the chains are stitched, scan_out has no delay in func and is unconstrained there.
     - minor
     - A func-mode exception with a written reason, or a chain end beside the pin that meets 3.9 ns.
     - ``signoff run --early`` on the stitched placement
   * - R13
     - The SRAM clock-to-output was quoted from the best table entries (6.4 and 5.2 ns). With slew, load and derate it is about 6.8 and 5.5 ns, which leaves about 1.3 ns.
     - minor
     - Figures corrected, and read data are registered at the macro pins.
     - the placed timing record in runs/, SRAM read paths
   * - R14
     - Two counts were off. u_work takes 512 accesses a target, not about 450, and the replica has 32 free cycles a period, not about 20.
     - minor
     - Figures corrected.
     - none needed, the counts are derived in the specification

The reviewers also checked these and found no fault: the quadrant pairing and
cross products, the accumulator headroom (about 37 of 40 bits), the seven-cycle
tap path within the 32-cycle slot, the one-cycle 40-bit accumulate, the pins per
edge (132, 134 and 105), the wire lengths of the replica fan-out, the input and
the target stream, static drop on the Metal1 rails, the SRAMs' A_DLY and BIST
pins, the clock gate's test enable, and the change between func and shift.

Second review
-------------

A later review read the plan and the requirements again, looking for the
effects of resets and of changes made while data are in flight. Nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset of one domain clears registers of the other, running domain at an arbitrary time. presetn asserted during a replica window write can corrupt u_replica, and rst_n close to a pclk edge can leave the APB hung.
     - serious
     - Each end of a crossing takes the other domain's reset, synchronized as data, and clears synchronously. Request detection ignores a toggle that a reset cleared. Each reset is at least 200 ns long.
     - +test=resets, each reset in each cycle of a window write and of a configuration transfer
   * - S2
     - After a core reset in mid-ping, the rest of the ping runs with the reset value of the replica length.
     - serious
     - After a core reset, beats are discarded until the first in_ping that arrives once the configuration has reached the core.
     - +test=resets
   * - S3
     - A change of the scaling shift gives wrong levels in the records of targets that are already waiting.
     - moderate
     - SHIFT applies from the next in_ping, every target carries the shift of its ping, and the correction uses that value.
     - +test=pings, the shift changed between pings with targets queued
   * - S4
     - After dropped angle beats the receiver can't recover the range of the samples that follow.
     - serious
     - A gap marker carrying the next sample's in-ping index precedes the first sample beat after a drop, and a sample is sent only if the FIFO has room for both.
     - +test=angle_backpressure
   * - S5
     - A core reset can corrupt the replica and the tables, and nothing reloads them.
     - serious
     - A core reset invalidates the replica and all tables, STATUS bit 0 shows that it happened, and the host reloads them before the next ping.
     - +test=resets

Revision 2 review
-----------------

The revision 2 plan (the athwartship limit and its ECO on release 1.1) was
read against the requirements, with the RTL patch and the drafted ECO
scripts, by a reviewer who had no part in it, before the first ECO run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The patch names cells and nets as the Verilog netlist does (``u_apb.prdata[0]$_DFFE_PP0P_``), while the database escapes the brackets (``u_apb.prdata\[0\]$_DFFE_PP0P_``), so the first reconnection finds no cell, and new registers would be named in another style than the old ones.
     - serious
     - The layout script looks a name up in both forms and creates new cells and nets in the database's form.
     - the ECO run's patch report (no missing cell or net), and sign-off's equiv and rtl checks of tse_rev2
   * - E2
     - The drafted layout script stored each new net under one key and looked it up under another, so every load of a copied gate got a new undriven net.
     - serious
     - One key for both.
     - sign-off's equiv, rtl and structure checks of tse_rev2
   * - E3
     - The ID change is invisible to random simulation (no pattern reads address 0 with ``psel`` high), and the plan left a sink whose structure alone differed as it was unless its cone read a new register, so ID would still read 0x54534501.
     - moderate
     - Every sink whose structure differs and whose signature does not is proved equal, first by the SMT solver and then, for what it leaves open, by SAT sweeping. A sink that no proof settles is taken as changed.
     - the patch log (``u_apb.prdata[0]`` and ``[1]`` reconnected), the bench on the ECO netlist (ID reads 0x54534502), equiv
   * - E4
     - Groups of 8 registers stitched into the shortest nearby chain leave the clk chains at 1,229 to 1,293 registers, 64 apart, where the chains of one clock were balanced to one register.
     - moderate
     - The new registers of each clock are split into one part a chain, sizes within one of each other, each stitched where its chain passes nearest. The plan and integration notes state the new lengths.
     - the chain trace in the ECO's patch report, and the scan shift through every chain of the ECO's final netlist
   * - E5
     - ``make signoff`` ran the sign-off command and the own checks on release 1.1 alone, so the ECO's frozen targets, equivalence and scan shift were never run.
     - moderate
     - ``make signoff`` also runs ``signoff/tse_rev2.toml`` and the own checks on the ECO's layout and views.
     - the ``make signoff`` run of release 1.2

The review also worked through parts that hold. A write of 0x00000100 gives
the bank 0x01000100, and 0x00200100 gives 0x00200100. After an APB reset
alone the bank holds 0xFFFFFFFF, which equals the core's reset value of the
limits, so the limits in force do not change. Both limits cross in one bank
under one request and take effect at the same sample period. The slot index
runs from 0 to 6, so all 112 slot bits are read. The release tree has 701
clk and 45 pclk leaf buffers, every parent net has at most 7 loads, and the
192 new registers in groups of 8 need 24 leaf buffers. The skew of the new
leaves was not measured by the review.

Revision 2 second attempt review
--------------------------------

Release 1.2 missed four ECO targets (1,022 cells added, 131 removed, 4 moved,
2,011 nets rerouted) and lost setup to +0.104 ns. The causes named in its
record are the rows C1 to C5. The plan of the second attempt (specification,
section Revision 2 ECO, second attempt) was then read, with the first
attempt's scripts and record, by a reviewer who had no part in it, before
the first layout run of the new patch. Its findings are the rows F1 to F7.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The release post-route repair resized two hold cells, an inverter and a buffer of the start, and its legalization moved each by up to 5 um.
     - serious
     - The repair after the ECO is its own script. Every start cell is fixed in place, the first round sizes only patch cells and adds buffers, and later rounds size a start cell only where the larger cell fits in free sites beside it.
     - frozen check of the release 1.2.1 run (0 cells moved), repair lines in the release 1.2.1 record
   * - C2
     - The read-back inputs of ``u_apb.prdata`` bits 31 to 16 and 1 to 0 took the new netlist's whole read multiplexer, so the old one died (60 gates), and ``u_peak.accepted`` took a whole copy of its cone (71 gates died).
     - serious
     - Bits 31 to 16 keep the old cone and join the SPREAD term with one AND-OR cell, bits 1 and 0 replace one select net, and the acceptance logic copies two nets of its old cone onto the athwartship limit slots. Every choice is proved by SAT sweeping, and sign-off's equiv and rtl checks judge the result.
     - patch log and frozen check of the release 1.2.1 run (42 cells removed), equiv and rtl of tse_rev2
   * - C3
     - 139 buffers and ties joined new pins to reused signals, because each constant took a tie cell and each pin without room took a buffer.
     - moderate
     - New tie cells are shared up to 8 pins within 100 um, and new loads of one signal that sit together share one buffer.
     - patch report of the release 1.2.1 run (55 buffers, 19 ties)
   * - C4
     - Legalization moved copied cells up to 221 um from their targets, which cut setup to +0.104 ns.
     - serious
     - Each new cell is placed in the free site nearest its target, most connected first, and every placed cell is locked afterward.
     - patch report of the release 1.2.1 run (largest and median distance), slack of tse_rev2
   * - C5
     - 2,011 nets were rerouted, about 585 of them neighbours that the router moved.
     - moderate
     - Only the nets of new, removed and reconnected pins lose their wires, the smaller patch touches fewer nets, and the record counts the neighbours.
     - frozen check and patch report of the release 1.2.1 run
   * - F1
     - The athwartship comparison enters the acceptance logic through two nets, so no single net of the old cone can be replaced, and a one-net replacement copies the whole 480-cell cone again.
     - serious
     - Nets of the old cone are copied onto the twin registers (``u_peak.limit_athwart`` for ``u_peak.limit_spread``), chosen by a search over cuts that keeps each one that spoils no pattern, and proved before use.
     - patch log of the release 1.2.1 run (two nets copied), equiv and rtl of tse_rev2
   * - F2
     - The repair aimed at the release setup margin of 0.00 ns, and no goal checked the plan's +0.40 ns.
     - serious
     - The repair aims at +0.40 ns on paths through patch cells, and ``setup_slack_ns`` and ``hold_slack_ns`` are goals of tse_rev2.
     - goals of tse_rev2
   * - F3
     - No random pattern reads the ID, so the difference of ``u_apb.prdata`` bits 1 and 0 is zero on every signature and an OR join would be chosen for bit 0, which is wrong. One failed proof of all sinks swept together would send every input to a whole copy.
     - moderate
     - The signatures that choose a join are drawn around a solver model of each difference, and each input's choice is proved alone.
     - patch log of the release 1.2.1 run (19 of 19 differences with a model), equiv
   * - F4
     - A repair that may not touch start cells can't speed a path whose weak driver is a start cell.
     - moderate
     - Start cells may be sized in place where the larger cell fits in free sites beside them.
     - repair lines of the release 1.2.1 run
   * - F5
     - The SPREAD term of the read-back must keep the completion priorities (a window response in the same cycle wins), or the proof fails.
     - moderate
     - The join term is a net of the new netlist that the proof accepts with the priorities, not a term written by hand.
     - equiv and rtl of tse_rev2, the register read-back checks of the bench on the ECO netlist
   * - F6
     - A buffer hung on the nearest start net without a room check could take a net of 8 loads to 9.
     - minor
     - A buffer hangs on a start net with room within 400 um, or takes over one load of the nearest one.
     - electrical check of tse_rev2 (fanout)
   * - F7
     - Buffers, ties and leaf buffers set at raw points could overlap new registers and be moved by the last legalization.
     - minor
     - They are placed in free sites too, and the record counts cells that the legalizer moved.
     - patch report of the release 1.2.1 run (0 cells moved by the legalizer)

The review also found sound: the joins of bits 31 to 16 and bit 1 (the new
term never meets a set old bit), the new tie nets (not dont_touch), the
macro keep-outs of the free-site search, the 24 leaf buffers and the chain
lengths. It expected about 890 cells added, and at least 71 removed without
the fix of F1.

Derivative tse_mac2 review
--------------------------

The plan of the two-lane derivative (specification, section Derivative
tse_mac2) and its build set-up were read by a reviewer who had no part in
them. The review came in after the first layout of tse_mac2 had run with
release 1.1's margins, and before any later layout. That first layout was
used only to measure the lanes' placement and to fit the derivative's
margins. The findings are the rows M1 to M12.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The bench and model were still at one lane. The tables run expected CAPABILITY 0x00700001 and failed at two lanes, and no case wrote a replica length above 112, so lengths 113 to 224 and the clamp above 224 were never run.
     - serious
     - The derivative's bench and model patches take the lane count from the build, and new cases run a 224-tap replica and a length above the maximum.
     - bench, coverage, mutants and gatesim of tse_mac2
   * - M2
     - The router call in the tools include took the level's settings, and that file is an input of release 1.1's floorplan stamp, so the next build would lay out release 1.1 and the revision 2 ECO again.
     - serious
     - The tools include is back as it was, and the Makefile passes the derivative's settings in its own router calls. The release stamps hash the same inputs as before.
     - release 1.1 and revision 2 DEF checksums of the clean run, equal to release 1.2.1's
   * - M3
     - The pins are copied from the build's release 1.1 layout, and the pin check compares with the build's release 1.1 view, so both could agree with a release 1.1 that differs from the one shipped.
     - moderate
     - After M2 the release 1.1 layout is rebuilt only from unchanged inputs, and the clean run compares its DEF checksum with the shipped one. The floorplan stops if the reference layout is missing.
     - release 1.1 DEF checksum of the clean run, pin check of the views
   * - M4
     - No target ran the project's own checks on tse_mac2, its checks shared the release's folders, lint and equivalence took the release RTL under LEVEL=tse_mac2, and clean left the derivative's files.
     - moderate
     - make signoff runs every own check of tse_mac2 in folders of its own, lint and equivalence stop under LEVEL=tse_mac2 (sign-off's equiv and rtl checks cover the derivative), and clean removes build/mac2.
     - make signoff of the clean run
   * - M5
     - The plan named three inputs in flow/mac2 and the folder held two; the latency fit writes into the platform's folder by default.
     - moderate
     - flow/mac2 holds the clock branch summary of the first layout, and the fit is run with both paths given (recorded with the runs).
     - flow/mac2 files and the runs record
   * - M6
     - The size table gave 9,284 registers for revision 2 at one lane, which is release 1.0's count, so the second lane's registers were wrong.
     - moderate
     - 9,136 and 283, split by register group.
     - synthesis summaries of release 1.2.1 and tse_mac2
   * - M7
     - The lane table put each lane below its history pair, but no fence does that, and the first layout put both lanes near the replica, so the broadcast is about 300 to 500 um, not 1,430 um.
     - moderate
     - The plan gives the placement of the first layout and derives both cases. No fence is set.
     - tap path check at placement and after routing
   * - M8
     - The broadcast delay took 0.35 ns for a flop driving 215 fF, where the slow Liberty gives about 1.27 ns, and counted clock to output twice. The binding hops (multiplier first stage, SRAM read) were left out.
     - minor
     - Figures corrected, and the binding hops named.
     - tap path check
   * - M9
     - The scan chain lengths and the utilization of the derivative were not stated.
     - minor
     - Given in the runs record and the integration notes.
     - scan shift and utilization checks of tse_mac2
   * - M10
     - Two lanes take 4 ceil(L/2) tap cycles, not 2L, for an odd L; "two register stages" was followed by three; the SRAM clock is about 1 ns early, not 0.9; ``length[8]`` and ``lowest[8]`` stay 0 at N_MAC = 2.
     - minor
     - Wording corrected.
     - none needed
   * - M11
     - One clock gate stops both lanes, about 1,000 registers over 2.3 mm.
     - minor
     - Its branch offset is in each layout's clock branch summary.
     - clocks check of tse_mac2, clock branch summary
   * - M12
     - Hold at the SRAM data pins met on the first layout (+0.143 ns at u_hist1) but was not recorded, and the latency fit moves it.
     - minor
     - Recorded for the final layout.
     - slack check of tse_mac2 at the fast corner

The review also found sound: CAPABILITY and the clamp, the lane and slot
schedule with two replica reads a group, the seven cycles from address to
accumulator and 457 of 480 cycles at 224 taps, the macro positions, the wire
RC figures, the patch stack, the derivative's configuration and limits, and
the unchanged pins through pin placement.

Area recovery review
--------------------

The plan of the area recovery of tse_mac2 (specification, section Area
recovery of tse_mac2) and the synthesis, constraint, scan and check changes
behind it were read by a reviewer who had no part in them, before the first
layout of release 1.4. The reviewer also ran netlist counts, a proof of the
gated netlist against the RTL, the four-state bench on it and timing of the
gate enables. The findings are the rows A1 to A15.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - A1
     - The kit's scan clock gate is a weak driver. Eight scan flops and 75 um of wire take it to the 150 ps clock slew limit at the typical corner, and the registers of one gate lay 330 um apart (median) where release 1.3 placed them, so most gates without a buffer would break the limit.
     - must fix before layout
     - A step after the tree buffers every gate of synthesis whose register clock slew at the slow corner passes 0.20 ns. The first layout showed that the tree builder itself puts a leaf buffer behind every gate, so the step buffered none (worst 0.167 ns at the slow corner).
     - gate buffer line of each layout, clocks and electrical checks of tse_mac2
   * - A2
     - The final-utilization estimate counted about 1,700 tree sinks, where the netlist gives about 3,700, so the clock buffers saved were overstated.
     - must be shown by a run
     - Estimate corrected in the plan (52.1 to 52.3%).
     - utilization check and ``utilisation_pct`` of each layout
   * - A3
     - The tree builder's 0.15 ns bound is only its target (release 1.3 read 0.219 ns at sign-off), 161 gates sit behind gates of the RTL, and the leaf-skew check compares the gated registers only with the spread of the others.
     - must be shown by a run
     - Goal ``clock_skew_ns`` at most 0.30 ns, and the nested gates named in the plan. The leaf-skew check failed on the fourth layout (ten leaf groups up to 24 ps outside the other registers' spread); the post-route repair now sizes those leaves on sign-off's extraction, and the check passes (release 1.4 record, Leaf sizing).
     - goals and clocks checks of tse_mac2, leaf-skew check
   * - A4
     - The timed-reset branch of the constraints is safe in effect but undefended, and nothing stopped it in other modes.
     - remark
     - The plan states why it is safe; the branch stops with an error outside func and under sign-off.
     - sdc and constrained checks of tse_mac2 (8 exceptions, as in release 1.3)
   * - A5
     - The plan's gate and bit counts came from the synthesis note, not the netlist.
     - remark
     - The plan gives the netlist's counts.
     - ``make mac2-area``
   * - A6
     - 130 APB bits had enables unknown in reset and kept their multiplexers beside 18 gates, for no saving.
     - remark
     - Left out of gating.
     - synthesis note: 0 bits keep a multiplexer
   * - A7
     - The plan named an equivalence run of the project's own that tse_mac2 did not have.
     - remark
     - ``make equivalence LEVEL=tse_mac2`` proves the netlist with the synthesis hints.
     - equivalence target of tse_mac2, equiv and rtl checks
   * - A8
     - ``u_peak.history_valid[0]`` is removed by synthesis with the gates; every other register name is kept.
     - must be shown by a run
     - None needed.
     - rtl check of tse_mac2
   * - A9
     - Gate enables meet their gating checks by 2.79 ns or more at synthesis, but synthesis's own estimate of the design fell by about 0.2 ns.
     - must be shown by a run
     - Setup goal of +0.25 ns.
     - slack and goals checks of tse_mac2
   * - A10
     - Gate and buffer delays track differently across corners, so hold at the fast corner can move.
     - must be shown by a run
     - Hold goal of +0.10 ns in both modes.
     - slack check of tse_mac2, fast corner
   * - A11
     - The floorplan report of the router counts the gates' tie cells before the scan swap removes them.
     - remark
     - The project's utilization check reads the saved floorplan after the swap.
     - utilization check of tse_mac2
   * - A12
     - Scan shift runs through gates of synthesis, with a possible race between gated and free registers in a zero-delay run.
     - must be shown by a run
     - None needed beyond the run.
     - scan-shift check of all 8 chains of the final netlist
   * - A13
     - Registers of the clock-domain crossing block now sit behind gates of synthesis.
     - must be shown by a run
     - None needed beyond the run.
     - crossings check of tse_mac2
   * - A14
     - Each gate's own clock pin toggles every cycle, so gating does not only lower power, and the power goal has no margin.
     - must be shown by a run
     - None needed beyond the run.
     - power and goals checks of tse_mac2
   * - A15
     - The recorded figures move by more than 2%, and the pending utilization row must go once the check passes.
     - remark
     - Recorded with ``--record``; the row is removed.
     - record check, pending list
