# Tool commands of the tse build

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
TOOL_THREADS ?= 2

# Repair options after placement
# Setup repair after the tree changes only the cells of failing paths and
# moves no other cell. Hold repair after placement sizes no cell down, since
# a smaller driver on a shared net slows every setup path through it. The
# post-route hold repair pads only the ends below its margin, where by
# default it also pads ends that meet it, and aims 20 ps past the margin so
# that legalizing and routing the pads leave the margin whole.
LATE_REPAIR_OPTIONS := -few_cells -skip_cell_moves -skip_placing_again -skip_size_down
ECO_HOLD_OPTIONS := -hold_missed_only -skip_size_down -hold_beyond 0.02

# Timer settings of the sessions that write the timing models
VIEWS_MODEL_HOOK := $(abspath tools/hooks/views_model.tcl)

# Settings of the generated platform, read when a recipe runs
platform_setting = $$(sed -n 's/^export $(1) = //p' $(PLATFORM_DIR)/config.mk)

# Synthesis of tse_mac2: register enables become the kit's scan clock gate,
# at least 4 and at most 8 register bits a gate, with the reset inputs and
# scan_mode timed (the TSE_TIMED_RESETS branch of the constraints), since
# gatesyn gates no enable of a register whose asynchronous clear it can't
# time, and the reset bypass of shift puts these inputs before every clear.
# The APB registers listed keep their multiplexers: gatesyn finds their
# enables unknown in reset and would keep a multiplexer beside each gate.
MAC2_GATE_EXCEPT := u_apb.echo_max u_apb.echo_min u_apb.replica_length u_apb.shift u_apb.spread \
  u_apb.threshold u_apb.window_half u_apb.window_index u_apb.window_select u_apb.window_wdata u_apb.window_write
MAC2_SYNTH_SETTINGS := TSE_TIMED_RESETS=1 SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_CLOCK_GATE_BITS="4 8" \
  SYNTH_CLOCK_GATE_EXCEPT="$(MAC2_GATE_EXCEPT)"

# Synthesis: $(1) output folder, $(2) top parameters, $(3) more settings
define run_synthesis
	mkdir -p $(1)
	env $(3) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(abspath $(1)) SYNTH_TOP=tse \
	  SYNTH_MACROS="$(SRAM_MACROS)" SYNTH_THREADS=$(TOOL_THREADS) \
	  SYNTH_PARAMETERS="$(2)" SDC_FILE=$(abspath $(SDC)) SYNTH_FILES="$(abspath $(RTL_FILES))" \
	  DONT_USE_CELLS="$(call platform_setting,DONT_USE_CELLS)" \
	  SCAN_CELLS="$(call platform_setting,SCAN_CELLS)" \
	  $(GATESYN) tools/synth.tcl 2>&1 | tee $(1)/synth.log
endef

# The router: one call of the layout flow, $(1) stage, $(2) flow targets.
# The stage margins of flow/tech/margins.tsv go to the repair steps.
define run_layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  -o $(abspath $(PNR_RESULTS))/1_2_yosys.v -o $(abspath $(PNR_RESULTS))/1_2_yosys.sdc \
	  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(PNR_DIR)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) TSE_SYNTH_DIR=$(abspath $(SYNTH_DIR)) \
	  OPENROAD_EXE=$(LAYPNR) PNR_SEED=7 NUM_CORES=$(NUM_CORES) \
	  PRE_CTS_TCL=$(abspath tools/hooks/pre_cts.tcl) LATE_REPAIR_OPTIONS="$(LATE_REPAIR_OPTIONS)" \
	  SETUP_SLACK_MARGIN=$(call setup_margin,$(1)) HOLD_SLACK_MARGIN=$(call hold_margin,$(1)) \
	  $(2)
endef

# Write a saved stage as DEF or Verilog: $(1) .odb, $(2) output
define write_def
	env ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl
endef

define write_netlist
	env ODB_FILE=$(abspath $(1)) VERILOG_FILE=$(abspath $(2)) $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_verilog.tcl
endef

# A layout script on a saved stage: $(1) script, $(2) .odb, $(3) DEF
define run_layout_script
	env ODB_FILE=$(abspath $(2)) DEF_FILE=$(abspath $(3)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  RESULTS_DIR=$(abspath $(PNR_RESULTS)) $(LAYPNR) -exit $(1)
endef

# Equivalence: $(1) work folder, $(2) netlist, $(3) synthesis folder, $(4) parameters
define run_equivalence
	EQCHECK_THREADS=$(TOOL_THREADS) tools/eqcheck.sh $(1) $(2) $(3)/stages "$(4)" \
	  "$(foreach file,$(SLOW_LIBS),$(file))" $(RTL_FILES)
endef

# Lint of the RTL
# The clock gate's model is a user primitive, which gatesyn can't build, so
# the cell is declared by its ports alone.
define run_lint
	mkdir -p build/lint
	printf 'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\nendmodule\n' > build/lint/cells.v
	$(GATESYN) lint --top tse --rules chip --empty-blackboxes --ours build/lint/cells.v \
	  $(addprefix --ours ,$(filter-out %/sg13g2_udp.v %/sg13g2_stdcell.v,$(LINT_MODELS))) $(RTL_FILES)
endef
