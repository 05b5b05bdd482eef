Physical design flow
====================

``tse`` is laid out as one flat block on IHP SG13G2, from the synthesized
netlist to a signed GDS and the hand-off views. The project Makefile runs
OpenROAD-flow-scripts (``$FLOW_HOME``, /opt/orfs/flow) one stage at a time,
on a copy of the kit platform that the technology set-up writes. The block
settings, layout scripts and constraints are kept in ``flow/``, and the tool
commands in ``tools/``. tools/README.rst says which tool runs each step.
Later blocks on SG13G2 take this flow over, and the section A new block lists
what they change.

Running the flow
----------------

From a clean checkout, ``make signoff`` builds every stage in the table
below, runs the sign-off command on the repaired layout and then the
project's own checks. Every stage also has a target of its own, which builds
the stages before it when needed. ``.ci/run`` goes through placement, the
early sign-off, the floorplan check and the equivalence proof. In the table,
``base/``, ``eco/`` and ``rev2/`` stand for
``build/pnr/results/ihp-sg13g2/tse/base``, ``.../tse/eco`` and ``.../tse/rev2``.

===============  ========================================  ========================  ====================================
target           scripts and hooks                         reads                     writes
===============  ========================================  ========================  ====================================
``platform``     ``make_platform.tcl``, ``settings.tcl``   the kit, PDK SRAM views   ``build/platform/ihp-sg13g2``
``synth``        ``tools/synth.tcl``                       RTL, constraints          ``build/synth/netlist.v``
``floorplan``    ``floorplan.tcl``, ``scan_swap.tcl``,     netlist                   ``base/2_floorplan.odb``
                 ``pdn.tcl``
``place``        ``scan_stitch.tcl``, ``tie_share.tcl``,   floorplan                 ``base/3_place.odb``
                 ``post_place.tcl``
``early``        sign-off command (``--early``)            ``base/3_place.def``      sign-off report
``equivalence``  the equivalence job in ``tools/``         ``base/3_place.v``        ``build/equivalence``
``cts``          ``pre_cts.tcl``, ``post_cts.tcl``,        placement                 ``base/4_cts.odb``
                 ``sram_clock.tcl``, ``late_repair.tcl``
``route``        ``pre_global_route.tcl``                  clock tree                ``base/5_route.odb``
``final``        fill and final report of the flow         routing                   ``base/6_final.*``, with a SPEF
``eco``          ``eco.tcl``                               sign-off extraction       ``eco/6_final.*``, ``build/eco``
``gds``          GDS merge of the flow                     ``eco/6_final.def``       ``eco/6_final.gds``
``views``        ``views.mk``, ``views_*.tcl``             ``eco/``                  ``build/views``
``signoff``      ``tse.toml``, ``tse_rev2.toml``,          ``eco/``, ``rev2/``       ``build/signoff``, ``build/correlation``,
                 ``checks.mk``, ``sim.mk``                                           ``build/rev2/checks``
``rev2-source``  ``eco/rev2/*.patch``                      sources                   ``build/rev2/source``
``rev2-synth``   ``tools/synth.tcl``                       patched RTL               ``build/rev2/synth/netlist.v``
``rev2-patch``   ``patch_cones.py``                        ``eco/6_final.v``,        ``build/rev2/patch.tcl``
                                                           new netlist
``rev2``         ``patch_layout.tcl``,                     ``eco/6_final.odb``       ``rev2/6_final.*``, ``build/rev2``
                 ``patch_clock_scan.tcl``,
                 ``patch_repair.tcl``
``rev2-views``   ``views.mk``, ``views_*.tcl``             ``rev2/``                 ``build/rev2/views``
===============  ========================================  ========================  ====================================

The stage margins of ``flow/tech/margins.tsv`` reach each call of the flow as
``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN``. The floorplan and placement
use the ``place`` row, the clock tree the ``cts`` row, routing the ``grt`` row,
and the final report and the post-route repair the ``route`` row.

Setup is repaired at placement, and only there does the repair size the
datapath as a whole. Each later repair changes only the cells of paths below
its margin, moves no other cell and sizes no cell down, so the paths that
met keep the cells that placement timed. The stage-margin correlation relies
on this.

Technology set-up
-----------------

``make platform`` writes ``build/platform/ihp-sg13g2``, which every later
stage reads as ``PLATFORM_DIR`` in place of the kit. It links the files of
the kit, adds the 512x32 SRAM views that only the PDK ships, and writes its
own ``config.mk``, ``setRC.tcl``, ``make_tracks.tcl``, ``fastroute.tcl``,
``tapcell.tcl`` and ``fill.json`` from the files in ``flow/tech``.

Cell lists
~~~~~~~~~~

``flow/tech/settings.tcl`` holds the lists, which only narrow the choice of
the kit.

========================  ===========================================  =========================================
list                      cells                                        reason
========================  ===========================================  =========================================
don't use (extra)         latches ``sg13g2_dlh*``, ``sg13g2_dll*``,    the design has no latch and no internal
                          three-state ``sg13g2_ebufn_*``,              three-state bus, so none may appear
                          ``sg13g2_einvn_*``
hold only                 ``sg13g2_dlygate4sd1_1`` to ``sd3_1``        barred except during hold repair
clock buffers, inverters  ``sg13g2_buf_4``, ``_8``, ``_16``,           the kit has no clock cells, and the weak
                          ``sg13g2_inv_4``, ``_8``, ``_16``            sizes give slow edges at a fanout of 8
fill                      ``sg13g2_fill_1``, ``sg13g2_fill_2``         decap cells break rule M1.b
taps                      none                                         the cells carry their own well ties
scan twins                ``sg13g2_sdfbbp_1``, ``sdfrbp_1``,           barred in synthesis, put in only by the
                          ``sdfrbp_2``, ``sdfrbpq_1``, ``sdfrbpq_2``   scan swap
========================  ===========================================  =========================================

The don't-use list of the kit is read from its ``config.mk`` and kept. It
holds the clock gate ``sg13g2_slgcp_1``, so the clock gates exist only
because the RTL instantiates them and synthesis holds them. The tie cells are
``sg13g2_tiehi`` and ``sg13g2_tielo``, as the kit names them.

Routing
~~~~~~~

Signals route on Metal1 to Metal5. TopMetal1 carries the power grid and
TopMetal2 is left to the chip. Tracks on Metal1 to Metal5 are one cell site
(0.48 um) apart across and a ninth of a row (0.42 um) along the rows, and
TopMetal1 and TopMetal2 keep the tracks of the kit. Global routing holds back
part of the capacity of each layer for the detailed router:

==========  ==========  ===================================
layer       held back   reason
==========  ==========  ===================================
Metal1      0.80        holds the rails and the cell pins
Metal2      0.65        carries most pin access
Metal3      0.50        carries most pin access
Metal4      0.15
Metal5      0.15
==========  ==========  ===================================

The metal fill rules are those of the kit without TopMetal2
(``fill_removed_layers``). The rules of the kit drew 35,400 TopMetal2 shapes
into the block, so its abstract had to block that layer of the chip.

Layer RC
~~~~~~~~

Before routing, parasitics are estimated from ``flow/tech/layer_rc.tsv``. It
is fitted to the OpenRCX extraction of the sign-off command, which uses the
single nominal model of the kit for every corner, so the SPEF of the slow
corner stands for all. Three files make up the record:

- ``scripts/rc_correlation.py`` (``make rc-correlation``) fits the R and C per
  micron of each layer and the R of each via cut over every routed signal
  net, and writes the per-layer summary ``build/correlation/rc_summary.tsv``.
- ``flow/tech/rc_extraction.tsv`` is that summary for the sign-off extraction
  of the fourth layout (63,371 signal nets).
- ``flow/tech/fit_layer_rc.py`` writes ``layer_rc.tsv`` from it. The vias
  above the signal layers keep the resistance per cut of the technology LEF.
  The single signal and clock wire RC of the placement estimate is the mix
  of the layers weighted by routed length, without vias, because that
  estimate has none.

The fit weights the residual of each net by its own total. A plain fit of the
totals follows the few longest nets. Its Metal1 capacitance read 0.113 fF/um
on the third layout and 0.138 on the fourth, so the fourth layout missed on
Metal1 by 18% with a table from the third. With the weighting, R and C of
every layer agreed within 1.2% between the two. The sixth and seventh
layouts, routed with the table fitted from the fourth, are within 2% on every
layer.

Stage margins
~~~~~~~~~~~~~

=====  ========  ========  ========================================================
stage  setup     hold      set by
=====  ========  ========  ========================================================
place  0.31 ns   0.00 ns   the median of routed minus placed setup slack over the
                           1,000 worst endpoints of the thirteenth layout was
                           -0.31 ns, the cost of the tree (its skew and the
                           clock-path variation net of reconvergence credit)
cts    0.00 ns   0.10 ns   the repair after the tree mends only what the tree
                           breaks, and hold keeps 0.1 ns for extraction and the
                           minimum RC of the fast corner
grt    0.00 ns   0.10 ns   not used, since global route runs no repair
                           (``SKIP_INCREMENTAL_REPAIR``)
route  0.00 ns   0.11 ns   0.1 ns of hold is kept for flat timing at the chip,
                           and the repair aims 10 ps higher, because rerouting
                           its nets moved untouched input ends by up to 1.3 ps
                           on the sixteenth layout
=====  ========  ========  ========================================================

``make margin-correlation`` checks only the ``place`` row.
``flow/tech/check_margins.tcl`` checks that a table has exactly one row for
each of ``place``, ``cts``, ``grt`` and ``route``, numeric margins (setup
within a tenth of the core period either way, hold from 0 to 0.3 ns) and a
reason of at least three words. The set-up runs it on this table, the
floorplan stage on the table of its level, and ``make margins-check`` (CI
step ``ci-margins``) on both this table and ``flow/mac2/margins.tsv``. It was
seen failing on a missing stage, a value out of range, an empty reason and a
value that is not a number.

Planned clock latency
~~~~~~~~~~~~~~~~~~~~~

Before the tree the SRAM clock pins are timed with the advance that the tree
gave them on an earlier layout. ``scripts/clock_branches.tcl`` measures, on
sign-off's extraction at the slow corner, the mean arrival of each clock
gate's registers and the arrival of each SRAM clock pin against the ungated
registers of the clock. ``flow/tech/clock_branches.tsv`` is its summary of the
seventh layout. ``python3 flow/tech/fit_clock_latency.py`` writes
``flow/tech/clock_latency.tsv`` from it, which the constraints read through
``TSE_CLOCK_LATENCY`` in the layout flow and in the placement correlation. The
generator stops if a gated branch is off its ungated registers by more than
the tree's skew bound (0.15 ns), because that is a fault of the tree.

Checks of the set-up
~~~~~~~~~~~~~~~~~~~~

``make_platform.tcl`` stops with an error on a bad entry. It checks these:

- ``FLOW_HOME`` and ``PDK_ROOT`` are set, the kit and every file of the
  added 512x32 SRAM exist, the slow Liberty of the kit holds at least 50
  cells and its ``config.mk`` has ``DONT_USE_CELLS`` and ``FILL_CELLS``.
- Every listed cell is a cell of the kit, every fill cell is one of the fill
  cells of the kit, no clock cell is barred and no tap cell is listed.
- ``layer_rc.tsv`` has a row for each layer and via of the RC set-up of the
  kit and for ``signal`` and ``clock``, and no other row.
- Every resistance and wire capacitance is positive, and each via is within
  10% of the resistance per cut in the technology LEF.
- Every layer left out of the fill is in the fill rules of the kit.

The via check was seen to fail on a Via2 of 26 ohm against the 20 ohm a cut
of the technology LEF.

Stages
------

Synthesis
~~~~~~~~~

``make synth`` runs ``tools/synth.tcl`` at the slow corner, with the
platform's don't-use list and the scan flops barred. Registers keep their
RTL names and polarity, so that the layout and sign-off can pair them with
the RTL, and the instantiated clock gates are held. It writes ``netlist.v``,
the inner stages that guide the equivalence proof and ``summary.txt`` into
``build/synth``, or into ``build/synth_nmac3`` for ``make synth N_MAC=3``.

Floorplan
~~~~~~~~~

The floorplan step of the flow runs three hooks from ``flow/scripts``.

``floorplan.tcl`` (``FOOTPRINT_TCL``) takes the die and core from
``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``. The outline was frozen
at RTL freeze (the specification, section Outline), so the script only
reports the utilization that the netlist gives on it, counted after buffer
removal, tie cells and the scan swap. It then places the two macro rows with
their pins toward the logic band (section Macro rows), falls back to the
narrow-core arrangement if a row does not fit, cuts the rows, sets a 20 um
keep-out around each macro and places the pins by group (section Pins and
layers). After the script the flow splits the tie fan-out and removes the
synthesis buffers.

Note that the kit takes ``FOOTPRINT_TCL`` as the sign of a pad ring. It would
add its IO cells, so ``flow/config.mk`` sets ``LOAD_ADDITIONAL_FILES`` to 0.
The flow also skips its own pin placement, which the script does instead.

``scan_swap.tcl`` (``POST_FLOORPLAN_TCL``) replaces every flop with its scan
twin under the same name and ties its enable to ``scan_en``. The twin is
found by name in ``scan_cells.tcl``. The rows set-up of the platform then
places no tap cells, and ``pdn.tcl`` (``PDN_TCL``) builds the grid described
in the specification, section Power grid.

Placement
~~~~~~~~~

The flow buffers the ports and places timing- and routability-driven. Then
``scan_stitch.tcl`` (``POST_GLOBAL_PLACE_TCL``) does three things:

- It stitches the chains by location, chains 0 to 6 on ``clk`` and chain 7 on
  ``pclk``, each as the shortest snake of 2 to 16 lanes from its pins on the
  west edge. Falling-edge flops go first, and no chain ends on the first
  stage of a synchronizer.
- It buffers each scan port with an ``sg13g2_buf_2`` beside its pin, because
  the ports were still constant or unread when the flow buffered its ports.
  On the third layout five chain ends met their ports directly.
- It sources ``tie_share.tcl``, which gives each group of at most 8 tied pins
  within 120 um one tie cell at its centre, held ``dont_touch`` so that the
  repair and detailed placement that follow keep the groups. On a copy of
  the placement of the first synthesis netlist it left 940 tie cells where
  the flow had left 2,084.

Placement buffers to 80% of the slew and capacitance limits
(``PLACE_ELECTRICAL_MARGIN`` in the Makefile), because long routes in the
logic band carried 1.3 to 1.75 times the capacitance that placement estimated.
``flow/settings/post_place.tcl`` (``POST_DETAIL_PLACE_TCL``) then repairs setup
against the ``place`` margin and legalizes the new cells. This is the repair
that sizes the datapath. It swaps no pins and rebuilds no logic, so the
placed netlist keeps the logic of synthesis. With 103 cones rebuilt, the
equivalence proof of the placed netlist took 13 of its 15 minutes.

Clock tree and repair
~~~~~~~~~~~~~~~~~~~~~

``tools/hooks/pre_cts.tcl`` sets the options of the tree builder: clusters
of 8 sinks, a buffer at least every 160 um, the clock buffers of the
platform and a skew bound of 0.15 ns. Port registers must stay within 500 ps
of the mean arrival, and an even tree costs every register path about the
same, which one placement margin can predict. With a bound of 0.3 ns the
tree spent 290 ps, with 0.15 ns it spent 109 ps. The repair that the flow would run after the tree
is skipped (``SKIP_CTS_REPAIR_TIMING``), and ``flow/settings/post_cts.tcl``
does it in this order:

1. Read the constraints again with the tree built, so that clocks are
   propagated and the planned SRAM latency is removed.
2. Clock the SRAMs early with ``sram_clock.tcl``. Each SRAM clock pin gets a
   buffer of its own on the tree net that reaches it 0.9 ns
   (``sram_clock_advance`` in the constraints) before its old leaf, which
   meets the SRAM input hold of up to 0.93 ns without delay cells. Before
   the tree, the constraints time each SRAM clock pin with the latency of
   ``clock_latency.tsv`` (section Planned clock latency).
3. Repair setup, then hold with the delay cells freed, and legalize. Both
   keep to failing paths (``flow/settings/late_repair.tcl``, which adds the
   router's options of ``LATE_REPAIR_OPTIONS`` from ``tools/tools.mk``).

``SKIP_BUFFER_REMOVAL`` keeps the buffer trees that placement built. On the
third layout, repair after the tree removed 2,118 of them and rebuilt the
reset distribution, and recovery endpoints ended 1.4 to 3.7 ns worse than
placement had timed them.

Routing and final report
~~~~~~~~~~~~~~~~~~~~~~~~

``make route`` runs global routing, then detailed routing and the fillers.
Global routing makes no repair (``SKIP_INCREMENTAL_REPAIR``). On the eleventh
layout its electrical repair found no limit to mend beyond the SRAM outputs,
which no buffer can mend, and still sized a shared driver down from
``sg13g2_inv_4`` to ``sg13g2_inv_1``, which slowed 54 endpoints by 0.5 ns. ``flow/settings/pre_global_route.tcl``
applies the layer adjustments again, since only the floorplan step reads
``fastroute.tcl`` of the platform. ``make final`` adds metal fill from the
platform ``fill.json`` and runs the final report of the flow, which writes
``6_final.def``, ``6_final.v`` and an OpenRCX extraction ``6_final.spef``.

Post-route repair
~~~~~~~~~~~~~~~~~

``make eco`` has the sign-off command extract ``base/`` (``--only
parasitics``) into ``build/eco/extraction``. ``eco.tcl`` reads that extraction
at the slow and fast corners and writes the slack to ``build/eco/eco.rpt``.
If no endpoint is below the ``route`` margins, the layout is kept as it is.
Otherwise it takes out fill and fillers, repairs hold (delay cells freed) and
any setup miss, legalizes only the new and resized cells, routes their nets
again and puts fillers and fill back. The hold repair pads only the ends
below the margin and aims 20 ps past it (``ECO_HOLD_OPTIONS`` in
``tools/tools.mk``). Without that,
the router's hold repair also pads ends that meet the margin, and on the
seventh layout it changed 997 cells for 2 endpoints. Its closing slack uses global-route
estimates for the changed nets, so the sign-off run judges the result. The
final report of the flow then writes ``eco/6_final.*`` as the variant ``eco``.

Revision 2 ECO
~~~~~~~~~~~~~~

Revision 2 is built on ``eco/6_final.odb``, the routed and repaired layout of
release 1.1, and never changes the files that build it. Do not confuse it
with the post-route repair above, which this flow calls ``eco``. The plan's
section Revision 2 ECO gives the method and its targets.

``make rev2-source`` copies ``rtl``, ``tb`` and ``model`` into
``build/rev2/source``, applies ``eco/rev2/*.patch`` and writes a
``design.json`` that names the copies. ``make rev2-synth`` synthesizes the
copy with the release script. ``make rev2-patch`` runs ``patch_cones.py`` on
``eco/6_final.v`` and the new netlist, with the twin registers of
``eco/rev2/twins.txt``. It proves with Z3 (``z3`` on the path) and with ABC
(``yosys-abc``), and writes ``build/rev2/patch.tcl`` and ``patch.log``. The
log gives, for each changed input of a start cell, the cheapest cost of each
way to patch it (join, copy onto twins, replacement of one net, whole copy)
and the way that its proof accepted. ``make rev2`` applies the patch with
``patch_layout.tcl`` into ``rev2/6_0_patched.odb`` (report in
``build/rev2/patch.rpt``, the added cells in ``patch_cells.txt``), has the
sign-off command extract it, runs ``patch_repair.tcl`` on that extraction
into ``rev2/6_1_fill.odb`` (its lines are appended to ``patch.rpt``, its
worst paths to ``repair_paths.rpt``), and writes ``rev2/6_final.*`` and the
GDS as the flow's variant ``rev2``. ``make rev2-views`` writes its views
into ``build/rev2/views`` and ``make rev2-picture`` draws
``runs/tse_rev2_layout.png`` with the patch's cells marked.

The patch script runs the solver in 8 processes with a 2 s limit a proof,
and hands what they leave open to ABC at once. A proof that ends neither
way takes its input as changed, so the patch can grow but never misses a
change. A join or copy that its own proof rejects is never used. The
sign-off equivalence checks then prove the result.

The layout script places every new cell itself, in the free site nearest
its target, and locks every placed cell during later legalization, so the
legalizer's count of moved cells in ``patch.rpt`` must read 0. The repair
script fixes every start cell in place. Its first round sizes only patch
cells and adds buffers. Later rounds may size a start cell where the larger
cell fits in free sites to its right, and undo any other size. It aims at
``REV2_SETUP_MARGIN`` (0.40 ns, the plan's setup target) on ends whose worst
path passes a patch cell, and for the length of its setup repair it leaves
the other ends below that margin out with temporary exceptions, which it
removes afterward. The sign-off reads the block's own constraints.

Derivative tse_mac2
~~~~~~~~~~~~~~~~~~~

The two-lane derivative is laid out anew with the release stage targets.
``LEVEL=tse_mac2`` on any stage target (or the ``mac2-*`` targets, which add
it) points synthesis, layout, repair, views and checks at the derivative's
own files:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - tse_mac2
   * - sources
     - ``rtl``
     - ``build/mac2/source`` (``make mac2-source``: the revision 2 copy with ``mac2/*.patch``)
   * - synthesis
     - ``build/synth``
     - ``build/mac2/synth``
   * - layout, flow variant
     - ``base``, then ``eco``
     - ``mac2``, then ``mac2_eco``
   * - stamps
     - ``build/stamps/floorplan.sha`` and on
     - ``build/stamps/mac2_floorplan.sha`` and on
   * - stage margins
     - ``flow/tech/margins.tsv``
     - ``flow/mac2/margins.tsv``
   * - planned clock latency
     - ``flow/tech/clock_latency.tsv`` (SRAM clock pins)
     - ``flow/mac2/clock_latency.tsv`` (SRAM and clock gate pins)
   * - floorplan
     - ``floorplan.tcl``
     - ``floorplan_mac2.tcl``: ``floorplan.tcl``, then every signal pin copied from release 1.1's ``eco/6_final.def``
   * - views, checks
     - ``build/views``, ``build/correlation``
     - ``build/mac2/views``, ``build/mac2/correlation``

Build release 1.1 first (``make gds``), since the derivative's floorplan
reads its pins and stops without them. The files in ``flow/mac2`` are
inputs of the derivative's floorplan stamp, so a change to any of them lays
the derivative out again from the floorplan and leaves the release alone.

The derivative's synthesis gates its register enables (specification,
section Area recovery of tse_mac2). Its netlist then holds 862 clock gates
of synthesis (``clockgate*``), which the scan swap opens in shift, the scan
stitch keeps together in the chains, the step after the tree
(``flow/scripts/gate_buffers.tcl``) buffers where their register clock slew
passes 0.20 ns at the slow corner, and the planned latency times before the
tree. ``make mac2-area`` writes the area tables without and with the gates
to ``build/mac2/area``.

The derivative's post-route repair also balances the leaves behind the
gates (``ECO_BALANCE_PATTERN = clockgate*``, set only under
``LEVEL=tse_mac2``). Before it repairs, ``eco.tcl`` sources
``flow/scripts/balance_leaves.tcl``, which groups the registers behind the
gates by the leaf buffer that drives them and reads, on sign-off's
extraction at the slow corner, the arrival spread of the other registers of
each clock. Each group outside that spread has every buffer size that the
platform allows tried on its leaf, with the extraction still loaded; the
size whose arrivals lie nearest the middle of the spread is kept if the
registers' clock slew stays within 0.15 ns. The resized leaves are then
legalized and routed again with the repair's own cells, and the hold repair
sees their new arrivals. The script prints a ``balance:`` line for each
leaf it sizes and a summary, and eco.rpt counts them. A group driven by a
gate without a leaf, or one that no size brings inside, is listed and left
to the leaf-skew check. The tree is built on placement estimates before
routing, and the check reads sign-off's extraction of the routed layout: on
the fourth layout of release 1.4, ten groups had landed up to 23 ps outside
the spread.

The placement margin of ``flow/mac2`` comes from the first layout of release
1.4 and its latency from the third, which ran with the first one's tables;
the latency table plans the SRAM clock pins and the clock pins of the gates
of synthesis. The clock branches were written
by ``scripts/clock_branches.tcl`` (``BRANCH_DEF`` and ``BRANCH_SPEF`` on that
layout and sign-off's extraction of it, ``BRANCH_OUT=flow/mac2/clock_branches.tsv``),
the latency by ``python3 flow/tech/fit_clock_latency.py
flow/mac2/clock_branches.tsv flow/mac2/clock_latency.tsv`` (give both paths,
or the fit writes the release table), and the placement margin by ``make
margin-correlation LEVEL=tse_mac2`` on that layout (the line "margin that
centers the median"). Note that the correlation target makes its layouts
first, so a changed ``flow/mac2`` file starts a new layout there.

``make lint LEVEL=tse_mac2`` lints the patched sources in
``build/mac2/source`` with release 1.1's two steps, and fails on the same
findings. ``make equivalence LEVEL=tse_mac2`` proves the derivative's placed
netlist equal to these sources in ``build/mac2/equivalence``, guided by the
hints that its synthesis writes for the clock gates;
``EQUIVALENCE_NETLIST=build/mac2/synth/netlist.v`` proves the synthesized
netlist instead, before there is a layout. Sign-off's equiv and rtl checks
still prove the signed netlist.

GDS, views and sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``make gds`` streams ``eco/6_final.def`` out with the cell and SRAM GDS
through the flow. ``make views`` writes into ``build/views`` the GDS, the LEF
abstract, one Liberty model per corner in func and another in shift, the
netlist without fillers, the SPEF and the integration constraints of both
modes, and ``make views-lef-check``, ``views-sdc-check`` and ``views-check``
check them, each mode against the block's own constraints of that mode. The SPEF of each corner
and the timing models come from the sign-off command's extraction of the
signed layout, which ``make views`` runs first. The flow's own final SPEF
differs from it by up to 20% in the capacitance of single layers, so it is
not handed off.

``make signoff`` runs ``signoff run signoff/tse.toml`` on ``eco/6_final``
(``-D variant=base`` reads the unrepaired layout). It then runs every own
check, even after a failure, and fails if any of them failed. The own checks
are ``fourstate``, ``scan-shift``, ``bench-nmac``, ``utilization``,
``rc-correlation`` and ``margin-correlation``, from ``tools/sim.mk`` and
``scripts/checks.mk``. The scan shift runs on ``eco/6_final.v``, the netlist
that is handed off. ``make margin-diagnosis`` explains the correlation's
misses. For each endpoint outside the window it splits routed minus placed
slack into launch and capture clock arrival, reconvergence credit, data cell
delay, data wire delay and the rest of the required time, says whether the
path's cells are the same, resized or rebuilt, and sums these by register
group. It is not a sign-off check. ``make early`` runs the sign-off command on the placed
design.

Which files are the block's
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===================================================================
owner                      files
=========================  ===================================================================
the block                  ``flow/config.mk``, ``flow/constraints/tse.sdc``,
                           ``flow/scripts/floorplan.tcl``, ``pdn.tcl``, ``scan_stitch.tcl``,
                           ``views_sdc.tcl``, ``flow/tech/margins.tsv``, ``rc_extraction.tsv``,
                           ``layer_rc.tsv``, ``clock_branches.tsv``, ``clock_latency.tsv``,
                           ``signoff/tse.toml``
the SG13G2 set-up          ``flow/tech/make_platform.tcl``, ``settings.tcl``, ``fit_layer_rc.py``,
                           ``fit_clock_latency.py``,
                           ``flow/scripts/scan_swap.tcl``, ``scan_cells.tcl``, ``tie_share.tcl``,
                           ``sram_clock.tcl``, ``eco.tcl``, ``patch_cones.py``,
                           ``patch_layout.tcl``, ``patch_clock_scan.tcl``, ``patch_repair.tcl``,
                           ``flow/settings/*.tcl``,
                           ``tools/synth.tcl``, ``tools/hooks/pre_cts.tcl``
the kit and the flow       cells, SRAMs, LEF, lists and rules of the kit, steps of the flow
=========================  ===================================================================

A new block
-----------

Copy the files of the block row above under the new name, then change the
values below. The name ``tse`` also appears in the paths of the Makefile, in
``tools/tools.mk`` (``SYNTH_TOP``) and in the scripts of the own checks.
Changes in ``tools/`` go in commits of their own.

==================  ======================================  ============================================================
value               file                                    change
==================  ======================================  ============================================================
SRAM macros         ``Makefile``, ``flow/config.mk``        ``SRAM_MACROS`` in both
outline             ``flow/config.mk``                      ``DIE_AREA``, ``CORE_AREA``, frozen at RTL freeze
macro rows          ``floorplan.tcl``                       ``north_row``, ``south_row``, gap, spacing, keep-out, fallback
pin groups          ``floorplan.tcl``                       the port patterns and the stretch of each edge
power grid          ``pdn.tcl``                             stripe pitch from the current of the block
scan chains         ``scan_stitch.tcl``, ``floorplan.tcl``  ``chain_clocks``, ``first_stage_pattern``, scan pins
constraints         ``flow/constraints/``                   clocks, port budgets, exceptions, ``layout`` mode, SRAM advance
margins, layer RC   ``flow/tech/``                          start from the values of tse, then measure
sign-off            ``signoff/``                            ports, macros, chains, crossings
==================  ======================================  ============================================================

Keep ``settings.tcl`` as it is, but check the extra don't-use list against the
new design, since its reason comes from the design.

Three sets of values must be measured again on the first routed layout of the
new block, after a full ``make signoff`` run:

1. Layer RC. Copy ``build/correlation/rc_summary.tsv`` to
   ``flow/tech/rc_extraction.tsv``, name the layout and extraction in its
   first line, run ``python3 flow/tech/fit_layer_rc.py`` and commit both
   files. ``make rc-correlation`` then judges the next layout, within 10% on
   each of Metal1 to Metal5.
2. Planned clock latency. Run ``scripts/clock_branches.tcl`` with
   ``BRANCH_OUT=flow/tech/clock_branches.tsv`` and ``BRANCH_LAYOUT`` naming
   the layout, run ``python3 flow/tech/fit_clock_latency.py`` and commit both
   files.
3. Stage margins. ``make margin-correlation`` prints the margin that centers
   the median. Put it in the ``place`` row, with the layout named in the
   reason. The target is 95% of the 1,000 worst endpoints within 0.4 ns.

Redoing stages
--------------

The output of each stage depends on a content stamp,
``build/stamps/STAGE.sha``, which hashes the inputs of the stage. A stamp is
rewritten only when its hash changes, so a stage is redone when what it reads
changes, not when a file is only touched. Each stamp holds the stamp of the
stage before, so a change passes down the flow.

===============  ==============================================================
stamp            hashes
===============  ==============================================================
``platform``     ``flow/tech/*``, ``$FLOW_HOME``, ``$PDK_ROOT``
``synth``        RTL, constraints, ``tools/synth.tcl``, platform stamp, ``N_MAC``
``floorplan``    netlist, constraints, ``flow/config.mk``, ``floorplan.tcl``, ``scan_swap.tcl``,
                 ``scan_cells.tcl``, ``pdn.tcl``, ``tools/tools.mk``, platform stamp, ``place`` margins
``place``        floorplan stamp, ``scan_stitch.tcl``, ``tie_share.tcl``, ``post_place.tcl``,
                 ``PLACE_ELECTRICAL_MARGIN``
``cts``          place stamp, ``post_cts.tcl``, ``late_repair.tcl``, ``sram_clock.tcl``,
                 ``tools/hooks/pre_cts.tcl``, ``cts`` margins
``route``        cts stamp, ``pre_global_route.tcl``, ``grt`` margins
``final``        route stamp
``eco``          final stamp, ``eco.tcl``, ``route`` margins
``gds``          eco stamp
``rev2_source``  release RTL, bench and model, ``design.json``, ``eco/rev2/*.patch``
``rev2_synth``   patched RTL, constraints, ``tools/synth.tcl``, platform stamp
``rev2_patch``   rev2_synth stamp, eco stamp, ``patch_cones.py``, ``eco/rev2/twins.txt``
``rev2_layout``  rev2_patch stamp, ``patch_layout.tcl``, ``patch_clock_scan.tcl``, ``patch_repair.tcl``,
                 ``REV2_SETUP_MARGIN``, ``route`` margins
===============  ==============================================================

A change in ``flow/tech/`` therefore redoes everything from synthesis on. The
contents of the kit and of the tools are not hashed, so after either changes
remove ``build/stamps`` to redo every stage. ``make views`` writes the views
afresh on every call.

To run one stage again with the same inputs, remove its stamp and call its
target (``rm build/stamps/cts.sha``, then ``make cts``). The later stages see
an unchanged stamp and are not redone. Remove their stamps as well to redo
them. ``build/`` is a link to /var/cache/tse/build and is never committed.

============================  ===================================================
folder                        contents
============================  ===================================================
``platform/ihp-sg13g2``       the generated platform
``synth``, ``synth_nmacN``    netlist, synthesis stages, summary, log
``pnr``                       work folder of the flow, with ``results``, ``logs``
                              and ``reports`` for ``base`` and ``eco``
``eco``                       sign-off extraction, repair report and log
``rev2``                      patched sources, synthesis, patch, its reports,
                              extraction, views and own checks of revision 2
``equivalence``, ``lint``     the equivalence job and lint
``views``                     hand-off views, with their work in ``work``
``signoff``                   sign-off reports and parasitics
``correlation``               tables and logs of the own checks
============================  ===================================================
