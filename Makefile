# Build of tse

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := flow/constraints/tse.sdc
SIGNOFF_CONFIG := signoff/tse.toml
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Build folders
PLATFORM_DIR := $(abspath build/platform/ihp-sg13g2)
STAMPS := build/stamps
N_MAC ?=
SYNTH_NAME := $(if $(N_MAC),synth_nmac$(N_MAC),synth)
SYNTH_DIR := build/$(SYNTH_NAME)
SYNTH_PARAMETERS := $(if $(N_MAC),N_MAC=$(N_MAC))
PNR_DIR := build/pnr
FLOW_VARIANT := base
ECO_VARIANT := eco
ECO_DIR := build/eco
VIEWS_DIR := build/views
LAYOUT_STAMP :=
LAYOUT_SETTINGS :=
LAYOUT_STAMP_FILES :=
MARGINS := flow/tech/margins.tsv
PICTURE := runs/tse_layout.png
REV2_DIR := build/rev2
REV2_SOURCE := $(REV2_DIR)/source
REV2_SYNTH := $(REV2_DIR)/synth
REV2_RESULTS := $(PNR_DIR)/results/ihp-sg13g2/tse/rev2
REV2_CONFIG := signoff/tse_rev2.toml
MAC2_DIR := build/mac2
MAC2_SOURCE := $(MAC2_DIR)/source
MAC2_SYNTH := $(MAC2_DIR)/synth
MAC2_RTL := $(addprefix $(MAC2_SOURCE)/,$(RTL_FILES))
MAC2_CONFIG := signoff/tse_mac2.toml
LINT_DIR := build/lint
LEVEL_SOURCES :=
EQUIVALENCE_DIR := build/equivalence

# Level that the layout targets build
# LEVEL=tse_mac2 points synthesis, layout, repair, views and checks at the
# derivative's own folders, stamps, margins and clock latency, with the pins
# of release 1.1's layout.
LEVEL ?= tse
ECO_BALANCE_PATTERN :=
ifeq ($(LEVEL),tse_mac2)
SYNTH_DIR := $(MAC2_SYNTH)
FLOW_VARIANT := mac2
ECO_VARIANT := mac2_eco
ECO_DIR := $(MAC2_DIR)/eco
VIEWS_DIR := $(MAC2_DIR)/views
SIGNOFF_CONFIG := $(MAC2_CONFIG)
LAYOUT_STAMP := mac2_
ECO_BALANCE_PATTERN := clockgate*
MARGINS := flow/mac2/margins.tsv
PICTURE := runs/tse_mac2_layout.png
PIN_REFERENCE_DEF := $(PNR_DIR)/results/ihp-sg13g2/tse/eco/6_final.def
LAYOUT_SETTINGS := FLOW_VARIANT=$(FLOW_VARIANT) FOOTPRINT_TCL=$(abspath flow/scripts/floorplan_mac2.tcl) \
  TSE_CLOCK_LATENCY=$(abspath flow/mac2/clock_latency.tsv) PIN_REFERENCE_DEF=$(abspath $(PIN_REFERENCE_DEF))
LAYOUT_STAMP_FILES := flow/scripts/floorplan_mac2.tcl $(wildcard flow/mac2/*) $(PIN_REFERENCE_DEF)
SIGNOFF_SPEF := $(abspath build/signoff/tse_mac2/parasitics)/slow_1p08V_125C.spef
LINT_DIR := $(MAC2_DIR)/lint
LEVEL_SOURCES := $(MAC2_SOURCE)/design.json
EQUIVALENCE_DIR := $(MAC2_DIR)/equivalence
else ifneq ($(LEVEL),tse)
$(error LEVEL is tse or tse_mac2, not $(LEVEL))
endif
PNR_RESULTS := $(PNR_DIR)/results/ihp-sg13g2/tse/$(FLOW_VARIANT)
ECO_RESULTS := $(PNR_DIR)/results/ihp-sg13g2/tse/$(ECO_VARIANT)

# Inputs of the derivative's own checks
ifeq ($(LEVEL),tse_mac2)
export DESIGN_JSON := $(MAC2_SOURCE)/design.json
export MARGIN_TABLE := $(abspath $(MARGINS))
export TSE_CLOCK_LATENCY := $(abspath flow/mac2/clock_latency.tsv)
export MARGIN_PLACE_DEF := $(abspath $(PNR_RESULTS))/3_place.def
endif
NUM_CORES ?= 8
PYTHON_EXE ?= /opt/eda/bin/python

SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Stage margins from the technology set-up
setup_margin = $(shell awk -F'\t' '$$1 == "$(1)" {print $$2}' $(MARGINS))
hold_margin = $(shell awk -F'\t' '$$1 == "$(1)" {print $$3}' $(MARGINS))

include tools/tools.mk
include tools/sim.mk
include scripts/checks.mk
include scripts/views.mk

# Check and simulation folders of the derivative
ifeq ($(LEVEL),tse_mac2)
CHECKS_DIR := $(MAC2_DIR)/correlation
SIM_DIR := $(MAC2_DIR)/simchecks
LEAF_DEF := $(abspath $(ECO_RESULTS))/6_final.def
LEAF_SPEF := $(SIGNOFF_SPEF)
LEAF_PATTERN := clockgate*
endif

.PHONY: help lint platform synth floorplan place early equivalence cts route final eco gds views picture signoff clean FORCE
.PHONY: ci-lock-bench ci-rev2 ci-mac2 ci-mac2-synth ci-synth ci-floorplan ci-place ci-early ci-equivalence
.PHONY: ci-mac2-lint ci-mac2-equivalence ci-margins margins-check

help:
	@echo "targets: lint platform synth [N_MAC=1|2|3] floorplan place early equivalence cts route final eco gds views signoff"
	@echo "simulation: fourstate scan-shift bench-nmac"
	@echo "revision 2 ECO: rev2-source rev2-synth rev2-patch rev2-layout rev2 rev2-views rev2-picture"
	@echo "derivative tse_mac2: mac2-source mac2-synth mac2-area $(addprefix mac2-,$(MAC2_STAGES)) mac2 mac2-pins-check"
	@echo "  (or any stage target with LEVEL=tse_mac2)"
	@echo "checks: margins-check utilization rc-correlation margin-correlation tap-path leaf-skew views-lef-check views-sdc-check views-check"

# Content stamps
# A stage is redone when the hash of its inputs changes, not their dates.
# Each stamp is rewritten only when its content differs.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(STAMP_VALUES_$*); sha256sum $(STAMP_FILES_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "make: inputs of $* changed"; fi

FORCE:

# Technology set-up
STAMP_FILES_platform = $(wildcard flow/tech/*)
STAMP_VALUES_platform = $(FLOW_HOME) $(PDK_ROOT)

platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: $(STAMPS)/platform.sha
	@echo "make: technology set-up into $(PLATFORM_DIR)"
	tclsh flow/tech/make_platform.tcl $(PLATFORM_DIR)

# Lint
# The kit's cell and SRAM models are read as libraries, and only findings in
# the project's own RTL or errors anywhere fail the target.
LINT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)

# With LEVEL=tse_mac2 both steps read the derivative's patched sources.
ifeq ($(LEVEL),tse_mac2)
lint: private RTL_FILES = $(MAC2_RTL)
endif

lint: $(LEVEL_SOURCES)
	@echo "make: lint of the RTL$(if $(LEVEL_SOURCES), in $(MAC2_SOURCE))"
	$(run_lint)
	@echo "make: Verilator lint of the RTL"
	mkdir -p $(LINT_DIR)
	verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module tse \
	  flow/settings/lint.vlt $(addprefix -v ,$(LINT_MODELS)) $(RTL_FILES) 2>&1 | tee $(LINT_DIR)/verilator.log
	@! grep -E '^%Error|^%Warning-[A-Z0-9_]+: ($(subst $(eval) ,|,$(RTL_FILES)))' $(LINT_DIR)/verilator.log

# Synthesis
STAMP_FILES_$(SYNTH_NAME) = $(RTL_FILES) $(SDC) tools/synth.tcl $(STAMPS)/platform.sha
STAMP_VALUES_$(SYNTH_NAME) = $(SYNTH_PARAMETERS)

synth: $(SYNTH_DIR)/netlist.v
	@cat $(SYNTH_DIR)/summary.txt

$(STAMPS)/$(SYNTH_NAME).sha: $(PLATFORM_DIR)/config.mk

ifeq ($(LEVEL),tse)
$(SYNTH_DIR)/netlist.v: $(STAMPS)/$(SYNTH_NAME).sha
	@echo "make: synthesis of tse $(SYNTH_PARAMETERS) into $(SYNTH_DIR)"
	$(call run_synthesis,$(SYNTH_DIR),$(SYNTH_PARAMETERS))
endif

# Floorplan, with the scan swap and the power grid
STAMP_FILES_$(LAYOUT_STAMP)floorplan = $(SYNTH_DIR)/netlist.v $(SDC) flow/config.mk \
  flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl \
  $(wildcard flow/scripts/scan_cells.tcl) $(LAYOUT_STAMP_FILES) \
  tools/tools.mk $(STAMPS)/platform.sha
STAMP_VALUES_$(LAYOUT_STAMP)floorplan = $(call setup_margin,place) $(call hold_margin,place)

floorplan: $(PNR_RESULTS)/2_floorplan.odb

$(STAMPS)/$(LAYOUT_STAMP)floorplan.sha: $(SYNTH_DIR)/netlist.v

$(PNR_RESULTS)/2_floorplan.odb: $(STAMPS)/$(LAYOUT_STAMP)floorplan.sha
	@echo "make: floorplan with the router"
	$(if $(PIN_REFERENCE_DEF),@test -f $(PIN_REFERENCE_DEF) || { echo "make: no $(PIN_REFERENCE_DEF) for the pins (make gds first)"; exit 1; })
	tclsh flow/tech/check_margins.tcl $(MARGINS)
	mkdir -p $(PNR_RESULTS)
	cp $(SYNTH_DIR)/netlist.v $(PNR_RESULTS)/1_2_yosys.v
	cp $(SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(call run_layout,place,$(LAYOUT_SETTINGS) do-1_synth do-floorplan)

# Placement through detailed placement, with the chains stitched
STAMP_FILES_$(LAYOUT_STAMP)place = $(STAMPS)/$(LAYOUT_STAMP)floorplan.sha flow/scripts/scan_stitch.tcl flow/scripts/tie_share.tcl flow/settings/post_place.tcl
STAMP_VALUES_$(LAYOUT_STAMP)place = $(PLACE_ELECTRICAL_MARGIN)

# Slew and load headroom at placement
# Routes run longer than placement estimates on the long nets of the logic
# band, so placement buffers to 80% of the slew and capacitance limits and
# the repair at global route, which can only resize or add cells on paths
# that placement timed, has little left to do.
PLACE_ELECTRICAL_MARGIN := 20

place: $(PNR_RESULTS)/3_place.odb

$(STAMPS)/$(LAYOUT_STAMP)place.sha: $(PNR_RESULTS)/2_floorplan.odb

$(PNR_RESULTS)/3_place.odb: $(STAMPS)/$(LAYOUT_STAMP)place.sha
	@echo "make: placement with the router"
	$(call run_layout,place,$(LAYOUT_SETTINGS) do-place SLEW_MARGIN=$(PLACE_ELECTRICAL_MARGIN) CAP_MARGIN=$(PLACE_ELECTRICAL_MARGIN))

$(PNR_RESULTS)/3_place.def: $(PNR_RESULTS)/3_place.odb
	@echo "make: writing the placed design as DEF"
	$(call write_def,$<,$@)

$(PNR_RESULTS)/3_place.v: $(PNR_RESULTS)/3_place.odb
	@echo "make: writing the placed netlist"
	$(call write_netlist,$<,$@)

# Early sign-off on the placed design
early: $(PNR_RESULTS)/3_place.def
	@echo "make: early sign-off of $<"
	signoff run $(SIGNOFF_CONFIG) --early $<

# Equivalence of the placed netlist with the RTL
# EQUIVALENCE_NETLIST names another netlist of the same synthesis, such as
# its own netlist.v before any layout.
EQUIVALENCE_NETLIST ?= $(PNR_RESULTS)/3_place.v

ifeq ($(LEVEL),tse_mac2)
equivalence: private RTL_FILES = $(MAC2_RTL)
endif

equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/netlist.v
	@echo "make: equivalence of $< with the RTL"
	$(call run_equivalence,$(EQUIVALENCE_DIR),$<,$(SYNTH_DIR),$(SYNTH_PARAMETERS))

# Clock tree
STAMP_FILES_$(LAYOUT_STAMP)cts = $(STAMPS)/$(LAYOUT_STAMP)place.sha flow/settings/post_cts.tcl flow/settings/late_repair.tcl flow/scripts/sram_clock.tcl flow/scripts/gate_buffers.tcl tools/hooks/pre_cts.tcl
STAMP_VALUES_$(LAYOUT_STAMP)cts = $(call setup_margin,cts) $(call hold_margin,cts)

cts: $(PNR_RESULTS)/4_cts.odb

$(STAMPS)/$(LAYOUT_STAMP)cts.sha: $(PNR_RESULTS)/3_place.odb

$(PNR_RESULTS)/4_cts.odb: $(STAMPS)/$(LAYOUT_STAMP)cts.sha
	@echo "make: clock tree with the router"
	$(call run_layout,cts,$(LAYOUT_SETTINGS) do-cts)

# Global and detailed routing, with filler cells
STAMP_FILES_$(LAYOUT_STAMP)route = $(STAMPS)/$(LAYOUT_STAMP)cts.sha flow/settings/pre_global_route.tcl
STAMP_VALUES_$(LAYOUT_STAMP)route = $(call setup_margin,grt) $(call hold_margin,grt)

route: $(PNR_RESULTS)/5_route.odb

$(STAMPS)/$(LAYOUT_STAMP)route.sha: $(PNR_RESULTS)/4_cts.odb

$(PNR_RESULTS)/5_route.odb: $(STAMPS)/$(LAYOUT_STAMP)route.sha
	@echo "make: routing with the router"
	$(call run_layout,grt,$(LAYOUT_SETTINGS) do-route)

# Metal fill and final reports
STAMP_FILES_$(LAYOUT_STAMP)final = $(STAMPS)/$(LAYOUT_STAMP)route.sha

final: $(PNR_RESULTS)/6_final.odb

$(STAMPS)/$(LAYOUT_STAMP)final.sha: $(PNR_RESULTS)/5_route.odb

$(PNR_RESULTS)/6_final.odb: $(STAMPS)/$(LAYOUT_STAMP)final.sha
	@echo "make: metal fill and final reports with the router"
	$(call run_layout,route,$(LAYOUT_SETTINGS) do-finish)

$(PNR_RESULTS)/6_final.def: $(PNR_RESULTS)/6_final.odb
	@echo "make: writing the final design as DEF"
	$(call write_def,$<,$@)

# Post-route repair on sign-off's extraction
# Sign-off extracts the routed layout, the repair reads that extraction at
# both corners, and the repaired layout goes through the flow's final report
# as its own variant. Without an endpoint below the route margins the layout
# is kept as it is.
STAMP_FILES_$(LAYOUT_STAMP)eco = $(STAMPS)/$(LAYOUT_STAMP)final.sha flow/scripts/eco.tcl \
  $(if $(ECO_BALANCE_PATTERN),flow/scripts/balance_leaves.tcl)
STAMP_VALUES_$(LAYOUT_STAMP)eco = $(call setup_margin,route) $(call hold_margin,route) $(ECO_BALANCE_PATTERN)

eco: $(ECO_RESULTS)/6_final.odb

$(STAMPS)/$(LAYOUT_STAMP)eco.sha: $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.odb: $(STAMPS)/$(LAYOUT_STAMP)eco.sha
	@echo "make: post-route repair"
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --only parasitics --out $(ECO_DIR)/extraction
	mkdir -p $(ECO_RESULTS)
	env ECO_INPUT=$(abspath $(PNR_RESULTS))/6_final.odb ECO_OUTPUT=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
	  ECO_SPEF_SLOW=$(abspath $(ECO_DIR))/extraction/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(abspath $(ECO_DIR))/extraction/parasitics/fast_1p32V_m40C.spef \
	  ECO_REPORT=$(abspath $(ECO_DIR))/eco.rpt ECO_THREADS=$(NUM_CORES) TSE_SDC=$(abspath $(SDC)) TSE_MODE=layout \
	  SRAM_MACROS="$(SRAM_MACROS)" SETUP_SLACK_MARGIN=$(call setup_margin,route) HOLD_SLACK_MARGIN=$(call hold_margin,route) \
	  LATE_REPAIR_OPTIONS="$(LATE_REPAIR_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" ECO_BALANCE_PATTERN='$(ECO_BALANCE_PATTERN)' \
	  $(call run_layout_script,flow/scripts/eco.tcl,$(PNR_RESULTS)/6_final.odb,$(ECO_DIR)/unused.def) 2>&1 | tee $(ECO_DIR)/eco.log
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call run_layout,route,$(LAYOUT_SETTINGS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report)

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb

# GDS of the repaired layout
STAMP_FILES_$(LAYOUT_STAMP)gds = $(STAMPS)/$(LAYOUT_STAMP)eco.sha

gds: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/$(LAYOUT_STAMP)gds.sha: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/$(LAYOUT_STAMP)gds.sha
	@echo "make: GDS merge"
	$(call run_layout,route,$(LAYOUT_SETTINGS) FLOW_VARIANT=$(ECO_VARIANT) do-gds)

# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
# scripts/views.mk writes them from the signed layout into $(VIEWS_DIR).
views: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory views-write VIEWS_RESULTS=$(ECO_RESULTS)

# Revision 2: the ECO on the release 1.1 layout
# The release RTL and scripts stay as they are. The patches in eco/rev2 go
# onto a copy of the sources, whose synthesis gives the new logic. The patch
# script copies the changed cones into the routed release 1.1 layout, and the
# post-route repair then runs on sign-off's extraction of the patched layout.
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_RTL := $(addprefix $(REV2_SOURCE)/,$(RTL_FILES))
REV2_SCAN_TWINS := sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
REV2_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: rev2-source rev2-synth rev2-patch rev2-layout rev2 rev2-views rev2-picture

# Patched copy of the sources, with its own design.json
STAMP_FILES_rev2_source = $(RTL_FILES) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  model/tse_model.py design.json $(REV2_PATCHES)

rev2-source: $(REV2_SOURCE)/design.json

$(REV2_SOURCE)/design.json: $(STAMPS)/rev2_source.sha
	@echo "make: patched sources of revision 2 in $(REV2_SOURCE)"
	rm -rf $(REV2_SOURCE)
	mkdir -p $(REV2_SOURCE)
	cp -r rtl tb model $(REV2_SOURCE)/
	for patch in $(REV2_PATCHES); do echo "make: applying $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(REV2_SOURCE) < $$patch; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(p + "design.json", "w"), indent=2)' $(REV2_SOURCE)

# Synthesis of the patched RTL, with the release script and settings
STAMP_FILES_rev2_synth = $(REV2_RTL) $(SDC) tools/synth.tcl $(STAMPS)/platform.sha

rev2-synth: $(REV2_SYNTH)/netlist.v

$(STAMPS)/rev2_synth.sha: $(REV2_SOURCE)/design.json $(PLATFORM_DIR)/config.mk

$(REV2_SYNTH)/netlist.v: private RTL_FILES = $(REV2_RTL)
$(REV2_SYNTH)/netlist.v: $(STAMPS)/rev2_synth.sha
	@echo "make: synthesis of revision 2 into $(REV2_SYNTH)"
	$(call run_synthesis,$(REV2_SYNTH),)

# The patch: changed cones of the new netlist against the release layout
STAMP_FILES_rev2_patch = $(STAMPS)/rev2_synth.sha $(STAMPS)/eco.sha flow/scripts/patch_cones.py eco/rev2/twins.txt

rev2-patch: $(REV2_DIR)/patch.tcl

$(STAMPS)/rev2_patch.sha: $(REV2_SYNTH)/netlist.v $(ECO_RESULTS)/6_final.odb

$(REV2_DIR)/patch.tcl: $(STAMPS)/rev2_patch.sha
	@echo "make: patch of the release layout for revision 2"
	mkdir -p $(REV2_DIR)
	python3 flow/scripts/patch_cones.py $(addprefix --liberty ,$(REV2_LIBERTY)) --scan-map "$(REV2_SCAN_TWINS)" --twins eco/rev2/twins.txt \
	  --layout $(ECO_RESULTS)/6_final.v --synthesis $(REV2_SYNTH)/netlist.v --out $@ 2>&1 | tee $(REV2_DIR)/patch.log

# The patched layout, repaired on sign-off's extraction
# The repair aims at the plan's setup target for the revision 2 paths, and
# keeps the release hold margin.
REV2_SETUP_MARGIN := 0.40
STAMP_FILES_rev2_layout = $(STAMPS)/rev2_patch.sha flow/scripts/patch_layout.tcl flow/scripts/patch_clock_scan.tcl \
  flow/scripts/patch_repair.tcl
STAMP_VALUES_rev2_layout = $(REV2_SETUP_MARGIN) $(call setup_margin,route) $(call hold_margin,route)

rev2-layout: $(REV2_RESULTS)/6_final.odb

$(STAMPS)/rev2_layout.sha: $(REV2_DIR)/patch.tcl

$(REV2_RESULTS)/6_final.odb: $(STAMPS)/rev2_layout.sha
	@echo "make: revision 2 patch of the release layout"
	rm -rf $(REV2_RESULTS)
	mkdir -p $(REV2_RESULTS)
	env PATCH_INPUT=$(abspath $(ECO_RESULTS))/6_final.odb PATCH_FILE=$(abspath $(REV2_DIR))/patch.tcl \
	  PATCH_OUTPUT=$(abspath $(REV2_RESULTS))/6_0_patched.odb PATCH_REPORT=$(abspath $(REV2_DIR))/patch.rpt \
	  PATCH_THREADS=$(NUM_CORES) \
	  $(call run_layout_script,flow/scripts/patch_layout.tcl,$(ECO_RESULTS)/6_final.odb,$(REV2_DIR)/unused.def) 2>&1 | tee $(REV2_DIR)/patch_layout.log
	$(call write_def,$(REV2_RESULTS)/6_0_patched.odb,$(REV2_RESULTS)/6_0_patched.def)
	@echo "make: repair of the patched layout"
	signoff run $(REV2_CONFIG) -D stage=6_0_patched --only parasitics --out $(REV2_DIR)/extraction
	env REPAIR_INPUT=$(abspath $(REV2_RESULTS))/6_0_patched.odb REPAIR_OUTPUT=$(abspath $(REV2_RESULTS))/6_1_fill.odb \
	  REPAIR_SPEF_SLOW=$(abspath $(REV2_DIR))/extraction/parasitics/slow_1p08V_125C.spef \
	  REPAIR_SPEF_FAST=$(abspath $(REV2_DIR))/extraction/parasitics/fast_1p32V_m40C.spef \
	  REPAIR_REPORT=$(abspath $(REV2_DIR))/patch.rpt REPAIR_NEW_CELLS=$(abspath $(REV2_DIR))/patch_cells.txt \
	  REPAIR_PATHS=$(abspath $(REV2_DIR))/repair_paths.rpt REPAIR_THREADS=$(NUM_CORES) TSE_SDC=$(abspath $(SDC)) TSE_MODE=layout \
	  SRAM_MACROS="$(SRAM_MACROS)" SETUP_SLACK_MARGIN=$(REV2_SETUP_MARGIN) RELEASE_SETUP_MARGIN=$(call setup_margin,route) HOLD_SLACK_MARGIN=$(call hold_margin,route) \
	  LATE_REPAIR_OPTIONS="$(LATE_REPAIR_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
	  $(call run_layout_script,flow/scripts/patch_repair.tcl,$(REV2_RESULTS)/6_0_patched.odb,$(REV2_DIR)/unused.def) 2>&1 | tee $(REV2_DIR)/repair.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(REV2_RESULTS)/6_1_fill.sdc
	$(call run_layout,route,FLOW_VARIANT=rev2 do-6_report)
	$(call run_layout,route,FLOW_VARIANT=rev2 do-gds)

$(REV2_RESULTS)/6_final.def $(REV2_RESULTS)/6_final.v $(REV2_RESULTS)/6_final.gds: $(REV2_RESULTS)/6_final.odb

rev2: $(REV2_RESULTS)/6_final.gds $(REV2_RESULTS)/6_final.def

# Hand-off views and picture of revision 2
rev2-views: $(REV2_RESULTS)/6_final.gds $(REV2_RESULTS)/6_final.def
	$(MAKE) --no-print-directory views-write VIEWS_RESULTS=$(REV2_RESULTS) VIEWS_DIR=$(REV2_DIR)/views SIGNOFF_CONFIG=$(REV2_CONFIG)

rev2-picture: $(REV2_RESULTS)/6_final.def
	@echo "make: layout picture runs/tse_rev2_layout.png with the ECO's cells marked"
	$(PYTHON_EXE) flow/scripts/mark_cells.py --def $< --mark $(REV2_DIR)/patch_cells.txt --out runs/tse_rev2_layout.png \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef)

# Derivative tse_mac2: revision 2 at two lanes, laid out anew
# Its sources are the revision 2 copy with the patches in mac2 on top, so
# that the release and revision 2 sources stay as they are. mac2/bench.json,
# where present, replaces the bench entry of the copy's design.json.
MAC2_PATCHES := $(sort $(wildcard mac2/*.patch))

.PHONY: mac2-source mac2-synth

STAMP_FILES_mac2_source = $(STAMP_FILES_rev2_source) $(MAC2_PATCHES) $(wildcard mac2/bench.json) \
  $(shell find tests/mac2 -type f 2>/dev/null | sort)

mac2-source: $(MAC2_SOURCE)/design.json

$(MAC2_SOURCE)/design.json: $(STAMPS)/mac2_source.sha
	@echo "make: patched sources of tse_mac2 in $(MAC2_SOURCE)"
	rm -rf $(MAC2_SOURCE)
	mkdir -p $(MAC2_SOURCE)
	cp -r rtl tb model $(MAC2_SOURCE)/
	for patch in $(REV2_PATCHES) $(MAC2_PATCHES); do echo "make: applying $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(MAC2_SOURCE) < $$patch; done
	python3 -c 'import json, os, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  b = "mac2/bench.json"; d["bench"] = json.load(open(b)) if os.path.exists(b) else d["bench"]; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(p + "design.json", "w"), indent=2)' $(MAC2_SOURCE)

# Synthesis of the derivative, with the release script and settings
STAMP_FILES_mac2_synth = $(MAC2_RTL) $(SDC) tools/synth.tcl $(STAMPS)/platform.sha tools/tools.mk

mac2-synth: $(MAC2_SYNTH)/netlist.v
	@cat $(MAC2_SYNTH)/summary.txt

$(STAMPS)/mac2_synth.sha: $(MAC2_SOURCE)/design.json $(PLATFORM_DIR)/config.mk

$(MAC2_SYNTH)/netlist.v: private RTL_FILES = $(MAC2_RTL)
$(MAC2_SYNTH)/netlist.v: $(STAMPS)/mac2_synth.sha
	@echo "make: synthesis of tse_mac2 into $(MAC2_SYNTH)"
	$(call run_synthesis,$(MAC2_SYNTH),,$(MAC2_SYNTH_SETTINGS))

# Area of the derivative by unit, cell class and hold multiplexers
# Synthesis without and with the derivative's clock gating, each flat and
# with the modules kept apart; the reports go to build/mac2/area.
MAC2_AREA := $(MAC2_DIR)/area
MAC2_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
.PHONY: mac2-area

mac2-area: private RTL_FILES = $(MAC2_RTL)
mac2-area: $(MAC2_SOURCE)/design.json $(MAC2_SYNTH)/netlist.v
	@echo "make: area of tse_mac2 in $(MAC2_AREA)"
	$(call run_synthesis,$(MAC2_AREA)/plain,,)
	$(call run_synthesis,$(MAC2_AREA)/plain_units,,SYNTH_KEEP_UNITS=1)
	$(call run_synthesis,$(MAC2_AREA)/gated_units,,$(MAC2_SYNTH_SETTINGS) SYNTH_KEEP_UNITS=1)
	python3 scripts/area_report.py $(MAC2_AREA)/plain/netlist.v $(MAC2_LIBERTY) \
	  --units $(MAC2_AREA)/plain_units/netlist.v > $(MAC2_AREA)/plain.txt
	python3 scripts/area_report.py $(MAC2_SYNTH)/netlist.v $(MAC2_LIBERTY) \
	  --units $(MAC2_AREA)/gated_units/netlist.v > $(MAC2_AREA)/gated.txt
	@echo "make: $(MAC2_AREA)/plain.txt (without clock gating) and $(MAC2_AREA)/gated.txt"

# Layout of the derivative
# Each target runs the release target of the same stage with LEVEL=tse_mac2.
# The floorplan copies the pins of release 1.1's repaired layout, which
# make gds builds.
MAC2_STAGES := floorplan place early cts route final eco gds views picture utilization
.PHONY: mac2 $(addprefix mac2-,$(MAC2_STAGES)) mac2-pins-check

$(addprefix mac2-,$(MAC2_STAGES)):
	$(MAKE) --no-print-directory $(patsubst mac2-%,%,$@) LEVEL=tse_mac2

mac2: mac2-gds

# Pins of the derivative's LEF view against release 1.1's
mac2-pins-check:
	@echo "make: pins of the tse_mac2 LEF view against release 1.1's"
	python3 scripts/compare_pins.py build/views/tse.lef $(MAC2_DIR)/views/tse.lef

# Picture of the signed layout for the README
picture: $(ECO_RESULTS)/6_final.def
	@echo "make: layout picture $(PICTURE)"
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(PICTURE)) \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  openroad -no_init -exit flow/scripts/save_image.tcl

# Whole sign-off
# The sign-off command, then the project's own checks of what it doesn't
# measure, first on release 1.1 and then on the revision 2 ECO; every one
# runs, and the target fails if any of them failed.
OWN_CHECKS := fourstate scan-shift bench-nmac utilization rc-correlation margin-correlation views-lef-check views-sdc-check views-check
REV2_CHECKS := rev2-fourstate scan-shift utilization leaf-skew views-lef-check views-sdc-check views-check
MAC2_CHECKS := fourstate scan-shift utilization rc-correlation margin-correlation tap-path leaf-skew \
  views-lef-check views-sdc-check views-check mac2-pins-check
MAC2_CHECK_SETTINGS := LEVEL=tse_mac2
REV2_CHECK_SETTINGS := SCAN_NETLIST=$(REV2_RESULTS)/6_final.v UTILIZATION_FINAL_DEF=$(abspath $(REV2_RESULTS))/6_final.def \
  VIEWS_DIR=$(REV2_DIR)/views CHECKS_DIR=$(REV2_DIR)/checks SIM_DIR=$(REV2_DIR)/simchecks

signoff: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def $(SYNTH_DIR)/netlist.v views \
  $(REV2_RESULTS)/6_final.gds $(REV2_RESULTS)/6_final.def $(REV2_SYNTH)/netlist.v rev2-views
	@echo "make: layout and views of tse_mac2"
	$(MAKE) --no-print-directory gds views LEVEL=tse_mac2
	@echo "make: sign-off of tse"
	failed=""; \
	signoff run $(SIGNOFF_CONFIG) || failed="signoff"; \
	for check in $(OWN_CHECKS); do \
	  echo "make: own check $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "make: sign-off of tse revision 2"; \
	signoff run $(REV2_CONFIG) || failed="$$failed signoff-rev2"; \
	for check in $(REV2_CHECKS); do \
	  echo "make: own check $$check of revision 2"; \
	  $(MAKE) --no-print-directory $$check $(REV2_CHECK_SETTINGS) || failed="$$failed rev2:$$check"; \
	done; \
	echo "make: sign-off of tse_mac2"; \
	signoff run $(MAC2_CONFIG) || failed="$$failed signoff-mac2"; \
	for check in $(MAC2_CHECKS); do \
	  echo "make: own check $$check of tse_mac2"; \
	  $(MAKE) --no-print-directory $$check $(MAC2_CHECK_SETTINGS) || failed="$$failed mac2:$$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: sign-off failed:$$failed"; exit 1; fi; \
	echo "make: sign-off and own checks passed"

# Steps of continuous integration
ci-lock-bench:
	@echo "make: lock, design, bench and faults checks"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff_ci

ci-rev2: rev2-source
	@echo "make: lock, design and bench checks of revision 2 on the patched sources"
	signoff run $(REV2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci_rev2

ci-synth: synth

ci-mac2: mac2-source
	@echo "make: lock, design and bench checks of tse_mac2 on its sources"
	signoff run $(MAC2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci_mac2

ci-mac2-synth: mac2-synth
	@echo "make: early sign-off of the synthesized tse_mac2"
	signoff run $(MAC2_CONFIG) --early $(MAC2_SYNTH)/netlist.v

# Lint of the derivative's patched sources, and the equivalence of its
# synthesized netlist with them (the placed netlist needs a layout)
ci-mac2-lint:
	$(MAKE) --no-print-directory lint LEVEL=tse_mac2

ci-mac2-equivalence: mac2-synth
	$(MAKE) --no-print-directory equivalence LEVEL=tse_mac2 EQUIVALENCE_NETLIST=$(abspath $(MAC2_SYNTH))/netlist.v

# Both stage margin tables, as the technology set-up checks its own
ci-margins margins-check:
	tclsh flow/tech/check_margins.tcl flow/tech/margins.tsv
	tclsh flow/tech/check_margins.tcl flow/mac2/margins.tsv

ci-floorplan: $(PNR_RESULTS)/3_place.def
	@echo "make: floorplan and scan targets on the placed design"
	env FLOORPLAN_DEF=$(abspath $<) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit scripts/check_floorplan.tcl

ci-place: place

ci-early: early

ci-equivalence: equivalence

clean:
	rm -rf build/platform build/stamps build/synth build/synth_nmac* build/pnr build/eco build/equivalence build/views build/rev2 build/mac2
