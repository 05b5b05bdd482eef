# Layout flow settings for tse

TSE_FLOW := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
TSE_ROOT := $(patsubst %/,%,$(dir $(TSE_FLOW)))
TSE_SYNTH_DIR ?= $(TSE_ROOT)/build/synth

# Design
export DESIGN_NAME = tse
export DESIGN_NICKNAME = tse
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(TSE_ROOT)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(TSE_SYNTH_DIR)/netlist.v
export SDC_FILE = $(TSE_ROOT)/flow/constraints/tse.sdc

# The flow times func with scan_en left free, so that its net is buffered
# and timed like any other
export TSE_MODE = layout
export TSE_SDC = $(SDC_FILE)

# Planned SRAM clock latency before the tree, from an earlier layout
export TSE_CLOCK_LATENCY = $(TSE_FLOW)/tech/clock_latency.tsv

# Corners, with the SRAM views in both
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Run
export NUM_CORES ?= 8
export OR_SEED = 7
export SKIP_REPORT_METRICS ?= 0

# Floorplan
# The outline was frozen at RTL freeze, a 4:1 core that the netlist of then
# filled to 52%. The floorplan script places macros and pins on it.
export DIE_AREA = 0 0 3874.08 997.92
export CORE_AREA = 17.76 18.90 3856.32 979.02
export FOOTPRINT_TCL = $(TSE_FLOW)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TSE_FLOW)/scripts/scan_swap.tcl
export PDN_TCL = $(TSE_FLOW)/scripts/pdn.tcl
export REMOVE_ABC_BUFFERS = 1

# Placement
# The chains are stitched by location once the cells have places.
export POST_GLOBAL_PLACE_TCL = $(TSE_FLOW)/scripts/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Setup is repaired once placement is legal, against the placement margin.
# Later repairs keep to the paths that fail after the tree.
export POST_DETAIL_PLACE_TCL = $(TSE_FLOW)/settings/post_place.tcl

# Clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks and the trunk is buffered at least every 160 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair keeps the buffer trees that placement built
# On the third layout, repair after the tree removed 2,118 placement buffers
# and rebuilt the reset distribution, so recovery endpoints ended 1.4 to
# 3.7 ns worse than placement had timed them.
export SKIP_BUFFER_REMOVAL = 1
export POST_CTS_TCL = $(TSE_FLOW)/settings/post_cts.tcl

# Routing
# Global route makes no repair of its own. Its electrical repair found no
# limit to mend beyond the SRAM outputs' (which no buffer can mend), yet
# resized shared drivers down and slowed every path that placement had timed
# through them. Hold is repaired after the tree and again on sign-off's
# extraction after routing.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TSE_FLOW)/settings/pre_global_route.tcl

# Finish
export USE_FILL = 1
