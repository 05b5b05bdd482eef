# Correlation and utilization checks of tse

CHECKS_DIR := build/correlation
CHECKS_THREADS ?= 2

.PHONY: rc-correlation margin-correlation margin-diagnosis utilization leaf-skew tap-path

# The signed layout and sign-off's extraction of it
# Sign-off writes a SPEF for each corner from one OpenRCX model, so the slow
# corner's stands for all.
SIGNED_DEF ?= $(abspath $(ECO_RESULTS))/6_final.def
SIGNOFF_SPEF ?= $(abspath build/signoff/tse/parasitics)/slow_1p08V_125C.spef
RC_DEF ?= $(SIGNED_DEF)
RC_SPEF ?= $(SIGNOFF_SPEF)
MARGIN_FINAL_DEF ?= $(SIGNED_DEF)
MARGIN_SPEF ?= $(SIGNOFF_SPEF)
UTILIZATION_FINAL_DEF ?= $(SIGNED_DEF)

# RC correlation on the routed layout
# RC_EXTRACT=1 extracts the DEF afresh instead of reading sign-off's SPEF.
rc-correlation: $(ECO_RESULTS)/6_final.def
	@echo "make: RC correlation of the routed layout"
	mkdir -p $(CHECKS_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) RC_WORK=$(abspath $(CHECKS_DIR)) RC_DEF="$(RC_DEF)" RC_EXTRACT="$(RC_EXTRACT)" \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) scripts/rc_correlation.tcl 2>&1 | tee $(CHECKS_DIR)/rc_lengths.log
	env RC_WORK=$(abspath $(CHECKS_DIR)) RC_SPEF="$(if $(filter 1,$(RC_EXTRACT)),,$(RC_SPEF))" RC_EXTRACT="$(RC_EXTRACT)" \
	  python3 scripts/rc_correlation.py 2>&1 | tee $(CHECKS_DIR)/rc_correlation.log

# Stage-margin correlation, routed endpoints first
margin-correlation: $(PNR_RESULTS)/3_place.def $(ECO_RESULTS)/6_final.def
	@echo "make: stage-margin correlation of placement against the routed layout"
	mkdir -p $(CHECKS_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) MARGIN_WORK=$(abspath $(CHECKS_DIR)) MARGIN_STAGE=final \
	  MARGIN_FINAL_DEF="$(MARGIN_FINAL_DEF)" MARGIN_SPEF="$(MARGIN_SPEF)" \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) scripts/margin_correlation.tcl 2>&1 | tee $(CHECKS_DIR)/margin_final.log
	env PLATFORM_DIR=$(PLATFORM_DIR) MARGIN_WORK=$(abspath $(CHECKS_DIR)) MARGIN_STAGE=place \
	  MARGIN_PLACE_DEF="$(MARGIN_PLACE_DEF)" \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) scripts/margin_correlation.tcl 2>&1 | tee $(CHECKS_DIR)/margin_place.log
	env MARGIN_WORK=$(abspath $(CHECKS_DIR)) python3 scripts/margin_correlation.py 2>&1 | tee $(CHECKS_DIR)/margin_correlation.log

# Stage-margin diagnosis of the correlation's endpoints outside the window
# It only explains the correlation and is not a sign-off check.
# MARGIN_WINDOW=all splits every endpoint of the correlation.
margin-diagnosis:
	@echo "make: stage-margin diagnosis of the correlation's endpoints"
	mkdir -p $(CHECKS_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) MARGIN_WORK=$(abspath $(CHECKS_DIR)) MARGIN_STAGE=final \
	  MARGIN_PAIRS=$(abspath $(CHECKS_DIR))/margin_correlation.tsv MARGIN_WINDOW="$(MARGIN_WINDOW)" \
	  MARGIN_FINAL_DEF="$(MARGIN_FINAL_DEF)" MARGIN_SPEF="$(MARGIN_SPEF)" \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) scripts/margin_diagnosis.tcl 2>&1 | tee $(CHECKS_DIR)/margin_diagnosis_final.log
	env PLATFORM_DIR=$(PLATFORM_DIR) MARGIN_WORK=$(abspath $(CHECKS_DIR)) MARGIN_STAGE=place \
	  MARGIN_PAIRS=$(abspath $(CHECKS_DIR))/margin_correlation.tsv MARGIN_WINDOW="$(MARGIN_WINDOW)" \
	  MARGIN_PLACE_DEF="$(MARGIN_PLACE_DEF)" \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) scripts/margin_diagnosis.tcl 2>&1 | tee $(CHECKS_DIR)/margin_diagnosis_place.log
	env MARGIN_WORK=$(abspath $(CHECKS_DIR)) MARGIN_PAIRS=$(abspath $(CHECKS_DIR))/margin_correlation.tsv \
	  MARGIN_WINDOW="$(MARGIN_WINDOW)" python3 scripts/margin_diagnosis.py 2>&1 | tee $(CHECKS_DIR)/margin_diagnosis.log

# Utilization at the floorplan and of the final layout
# The floorplan is only saved in the router's own database, so it is written
# out as DEF first.
utilization:
	@echo "make: core utilization"
	@test -f $(PNR_RESULTS)/2_floorplan.odb || { echo "make: no floorplan in $(PNR_RESULTS)"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	$(call write_def,$(PNR_RESULTS)/2_floorplan.odb,$(CHECKS_DIR)/2_floorplan.def)
	env PLATFORM_DIR=$(PLATFORM_DIR) UTILIZATION_FLOORPLAN_DEF=$(abspath $(CHECKS_DIR))/2_floorplan.def \
	  UTILIZATION_FINAL_DEF="$(UTILIZATION_FINAL_DEF)" \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) scripts/utilization.tcl 2>&1 | tee $(CHECKS_DIR)/utilization.log

# Clock arrival at the registers behind added clock cells
# Each register behind the revision 2 leaf buffers, or behind the clock gates
# that synthesis adds to tse_mac2, must lie within the arrival spread of the
# other registers of its clock, or that spread with it within the tree's 0.15
# ns bound.
LEAF_DEF ?= $(abspath $(REV2_RESULTS))/6_final.def
LEAF_SPEF ?= $(abspath build/signoff/tse_rev2/parasitics)/slow_1p08V_125C.spef
LEAF_PATTERN ?= rev2_clock_buffer_*

leaf-skew:
	@echo "make: clock arrival at the registers behind $(LEAF_PATTERN)"
	mkdir -p $(CHECKS_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) LEAF_DEF=$(LEAF_DEF) LEAF_SPEF=$(LEAF_SPEF) LEAF_PATTERN='$(LEAF_PATTERN)' \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) scripts/leaf_skew.tcl 2>&1 | tee $(CHECKS_DIR)/leaf_skew.log

# Tap path of the matched filter, hop by hop, on the signed layout
# Every register stage from the SRAM addresses to the accumulators must meet
# setup at the slow corner on sign-off's extraction.
TAP_DEF ?= $(SIGNED_DEF)
TAP_SPEF ?= $(SIGNOFF_SPEF)

tap-path:
	@echo "make: tap path of the matched filter on $(TAP_DEF)"
	mkdir -p $(CHECKS_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) TAP_DEF="$(TAP_DEF)" TAP_SPEF="$(TAP_SPEF)" \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) scripts/tap_path.tcl 2>&1 | tee $(CHECKS_DIR)/tap_path.log
