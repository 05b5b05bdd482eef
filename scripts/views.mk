# Hand-off views of tse

VIEWS_RESULTS ?= $(PNR_RESULTS)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_EXTRACTION := $(VIEWS_DIR)/extraction
VIEWS_THREADS ?= 4
VIEWS_INTEGRATION_SDC ?= $(VIEWS_DIR)/tse.sdc

# Largest difference between a model arc and the block's own timing
# Half the least hold slack in the targets table (+38 ps at the fast corner),
# so that a model's error alone can't hide a hold miss at the chip.
VIEWS_TOLERANCE_PS := 20

# Liberty of the cells and SRAM macros at each corner
# The kit's fast corner is -40 C for the cells and -55 C for the SRAMs.
VIEWS_LIBS_slow := $(SLOW_LIBS)
VIEWS_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
VIEWS_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Sign-off's parasitics at each corner
VIEWS_RC_slow := slow_1p08V_125C
VIEWS_RC_typ := typ_1p20V_25C
VIEWS_RC_fast := fast_1p32V_m40C

# Layout that sign-off extracts
# Sign-off reads the results folder of its variant, so a copy of the layout
# elsewhere is named by its path from the results folders. The signed layout
# is the default variant, eco.
VIEWS_VARIANT = $(shell realpath -m --relative-to=$(PNR_DIR)/results/ihp-sg13g2/tse $(VIEWS_RESULTS))

# Modes, as sign-off times them
# The constraints' case analysis holds scan_en and scan_mode at 0 in func and
# at 1 in shift. The block's constraints take SIGNOFF_MODE ahead of TSE_MODE,
# so it is cleared.
VIEWS_MODES := func shift
VIEWS_MODE_ENV := env -u SIGNOFF_MODE -u TSE_PLANNED_LATENCY

# File prefix and work folder of a mode: $(1) mode
# Func files carry no prefix.
views_prefix = $(if $(filter shift,$(1)),shift_)
views_work = $(VIEWS_WORK)$(if $(filter shift,$(1)),/shift)

# The flow's abstract step in a results folder of its own: $(1) folder
views_flow_dirs = RESULTS_DIR=$(abspath $(1))/results LOG_DIR=$(abspath $(1))/logs \
  REPORTS_DIR=$(abspath $(1))/reports OBJECTS_DIR=$(abspath $(1))/objects

# Timer settings of the model sessions
# The router's timer takes a gate's inputs that carry one signal as switching
# together, sign-off's timer one by one. That moved the APB address hold arcs
# by up to 37 ps at the slow corner. VIEWS_MODEL_HOOK names a Tcl file, sourced
# before the layout is loaded, that sets the router's timer to sign-off's way.
VIEWS_MODEL_HOOK ?=

# Timing model of one corner: $(1) corner, $(2) mode
# The flow's step reads 6_views.odb with 6_views.sdc and 6_views.spef, and
# the corner's own Liberty alone. Each mode has its own results folder, as
# the step names its model after the corner alone.
define views_model
	ln -sf $(abspath $(VIEWS_WORK))/model_$(call views_prefix,$(2))$(1).sdc $(call views_work,$(2))/results/6_views.sdc
	ln -sf $(abspath $(VIEWS_DIR))/tse_$(1).spef $(call views_work,$(2))/results/6_views.spef
	$(call run_layout,route,do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$(1) NUM_CORES=$(VIEWS_THREADS) \
	  $(if $(VIEWS_MODEL_HOOK),PLATFORM_TCL=$(abspath $(VIEWS_MODEL_HOOK))) $(call views_flow_dirs,$(call views_work,$(2))))
	cp $(call views_work,$(2))/logs/generate_abstract.log $(VIEWS_WORK)/model_$(call views_prefix,$(2))$(1).log
	@! grep -E '^\[ERROR|^\[WARNING [A-Z]+-[0-9]+\] .*(not found|not connected|there is no|has no )' \
	  $(VIEWS_WORK)/model_$(call views_prefix,$(2))$(1).log || \
	  { echo "make: the $(2) $(1) model was written with the errors or warnings above"; exit 1; }
	cp $(call views_work,$(2))/results/tse_$(1).lib $(VIEWS_DIR)/tse_$(call views_prefix,$(2))$(1).lib
endef

.PHONY: views-write views-lef-check views-sdc-check views-check

# Views of a routed layout
# VIEWS_RESULTS names the layout's results folder, which is only read.
views-write:
	@echo "make: hand-off views of $(VIEWS_RESULTS) into $(VIEWS_DIR)"
	@for file in 6_final.odb 6_final.def 6_final.gds; do \
	  test -f $(VIEWS_RESULTS)/$$file || { echo "make: no $$file in $(VIEWS_RESULTS)"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	$(foreach mode,$(VIEWS_MODES),mkdir -p $(call views_work,$(mode))/results; \
	  ln -s $(abspath $(VIEWS_RESULTS))/6_final.odb $(call views_work,$(mode))/results/6_views.odb;)
	@echo "make: sign-off's extraction of $(VIEWS_RESULTS)"
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VIEWS_VARIANT) --only parasitics --out $(VIEWS_EXTRACTION) | tee $(VIEWS_WORK)/extraction.log
	@layout=$$(sha256sum $(VIEWS_RESULTS)/6_final.def | cut -d' ' -f1); \
	  grep -q "\"$$layout\"" $(VIEWS_EXTRACTION)/report.json || \
	  { echo "make: $(VIEWS_EXTRACTION) holds no extraction of $(VIEWS_RESULTS)/6_final.def"; exit 1; }
	@echo "make: abstract and netlist"
	env VIEWS_LEF=$(abspath $(VIEWS_DIR))/tse.lef VIEWS_NETLIST=$(abspath $(VIEWS_DIR))/tse.v VIEWS_THREADS=$(VIEWS_THREADS) \
	  $(call run_layout_script,flow/scripts/views_abstract.tcl,$(VIEWS_RESULTS)/6_final.odb,) 2>&1 | tee $(VIEWS_WORK)/abstract.log
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/tse.gds
	$(foreach corner,slow typ fast,cp $(VIEWS_EXTRACTION)/parasitics/$(VIEWS_RC_$(corner)).spef $(VIEWS_DIR)/tse_$(corner).spef;)
	@echo "make: constraints of the models in $(VIEWS_MODES), without port drivers, which would be counted into every arc"
	grep -v '^set_driving_cell' $(SDC) > $(VIEWS_WORK)/tse_undriven.sdc
	for mode in $(VIEWS_MODES); do \
	  prefix=$$(test $$mode = func || echo $${mode}_); \
	  for corner in slow typ fast; do \
	    case $$corner in slow) libs="$(VIEWS_LIBS_slow)";; typ) libs="$(VIEWS_LIBS_typ)";; fast) libs="$(VIEWS_LIBS_fast)";; esac; \
	    log=$(VIEWS_WORK)/constraints_$$prefix$$corner.log; \
	    $(VIEWS_MODE_ENV) TSE_MODE=$$mode VIEWS_LIBERTY="$$libs" VIEWS_NETLIST=$(VIEWS_DIR)/tse.v \
	      VIEWS_SPEF=$(VIEWS_DIR)/tse_$$corner.spef VIEWS_SDC=$(VIEWS_WORK)/tse_undriven.sdc \
	      VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$$prefix$$corner.sdc VIEWS_TABLE=$(VIEWS_WORK)/constraints_$$prefix$$corner.tsv \
	      sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/scripts/views_constraints.tcl \
	      > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^constraints:' $$log | sed "s/^/$$mode $$corner /"; \
	    if grep -E '^(Warning|Error)' $$log | head -20 | grep .; then \
	      echo "make: the $$mode $$corner session read the netlist, parasitics or constraints with the warnings above"; exit 1; \
	    fi; \
	  done; \
	done
	@echo "make: timing models, one corner a session"
	$(call views_model,slow,func)
	$(call views_model,typ,func)
	$(call views_model,fast,func)
	$(call views_model,slow,shift)
	$(call views_model,typ,shift)
	$(call views_model,fast,shift)
	@echo "make: integration constraints from the clock arrivals"
	tclsh flow/scripts/views_sdc.tcl $(VIEWS_WORK) \
	  "$(VIEWS_RESULTS), 6_final.def sha256 $$(sha256sum $(VIEWS_RESULTS)/6_final.def | cut -c1-16)" \
	  "$$(head -1 $(VIEWS_WORK)/extraction.log | cut -d: -f1), check parasitics, SPEF sha256$$(for corner in slow typ fast; do \
	    printf ' %s %s' $$corner $$(sha256sum $(VIEWS_DIR)/tse_$$corner.spef | cut -c1-16); done)" \
	  $(VIEWS_DIR)/tse.sdc
	@echo "make: views written"; ls -l $(VIEWS_DIR)

# Abstract: outline, pin edges and layers, obstructions
views-lef-check:
	@echo "make: check of the abstract $(VIEWS_DIR)/tse.lef"
	@test -f $(VIEWS_DIR)/tse.lef || { echo "make: no $(VIEWS_DIR)/tse.lef, run make views"; exit 1; }
	python3 scripts/check_lef.py $(VIEWS_DIR)/tse.lef

# Integration constraints
# In each mode, the block's own constraints are read first. At each corner the
# integration constraints must then read cleanly, constrain every port, and
# match them in every command but the port drivers, with each port delay equal
# to the block's budget moved by the clock arrival that views-write measured.
views-sdc-check:
	@echo "make: check of the integration constraints $(VIEWS_INTEGRATION_SDC) in $(VIEWS_MODES)"
	@for file in $(VIEWS_INTEGRATION_SDC) $(VIEWS_DIR)/tse.v; do \
	  test -f $$file || { echo "make: no $$file, run make views"; exit 1; }; \
	done
	mkdir -p $(VIEWS_WORK)/sdc_check
	for mode in $(VIEWS_MODES); do \
	  prefix=$$(test $$mode = func || echo $${mode}_); \
	  log=$(VIEWS_WORK)/sdc_check/$$mode.log; \
	  $(VIEWS_MODE_ENV) TSE_MODE=$$mode VIEWS_TREE_BUILT=1 VIEWS_LIBERTY="$(VIEWS_LIBS_slow)" VIEWS_NETLIST=$(VIEWS_DIR)/tse.v \
	    VIEWS_SDC=$(SDC) VIEWS_WRITTEN=$(VIEWS_WORK)/sdc_check/$$mode.sdc \
	    sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/scripts/views_read_sdc.tcl \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  ! grep -E '^(Warning|Error)' $$log || { echo "make: $(SDC) reads with warnings in $$mode"; exit 1; }; \
	  grep -q '^read_sdc: done' $$log || { echo "make: the read of $(SDC) in $$mode did not finish"; exit 1; }; \
	  for corner in slow typ fast; do \
	    case $$corner in slow) libs="$(VIEWS_LIBS_slow)";; typ) libs="$(VIEWS_LIBS_typ)";; fast) libs="$(VIEWS_LIBS_fast)";; esac; \
	    table=$(VIEWS_WORK)/constraints_$$prefix$$corner.tsv; \
	    test -f $$table || { echo "make: no $$table, run make views"; exit 1; }; \
	    log=$(VIEWS_WORK)/sdc_check/integration_$$prefix$$corner.log; \
	    $(VIEWS_MODE_ENV) TSE_MODE=$$mode TSE_CORNER=$$corner VIEWS_LIBERTY="$$libs" VIEWS_NETLIST=$(VIEWS_DIR)/tse.v \
	      VIEWS_SDC=$(VIEWS_INTEGRATION_SDC) VIEWS_WRITTEN=$(VIEWS_WORK)/sdc_check/integration_$$prefix$$corner.sdc \
	      VIEWS_REFERENCE=$(VIEWS_WORK)/sdc_check/$$mode.sdc VIEWS_ARRIVALS=$$table \
	      sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/scripts/views_read_sdc.tcl > $$log 2>&1 || true; \
	    cat $$log; \
	    if grep -q -E '^(Warning|Error)' $$log; then echo "make: $(VIEWS_INTEGRATION_SDC) fails in $$mode at $$corner"; exit 1; fi; \
	    grep -q '^read_sdc: done' $$log || { echo "make: the check of $(VIEWS_INTEGRATION_SDC) in $$mode at $$corner did not finish"; exit 1; }; \
	  done; \
	done
	@echo "make: $(VIEWS_INTEGRATION_SDC) reads cleanly in $(VIEWS_MODES), constrains every port and keeps the block's clocks and budgets"

# Timing models against the block's own timing
# Both are timed with the model constraints of each mode and corner, and the
# block with sign-off's parasitics of that corner, which are also the views'
# SPEF. Both modes run, and the target fails if either does.
views-check:
	@echo "make: timing models against the routed block in $(VIEWS_MODES), within $(VIEWS_TOLERANCE_PS) ps"
	@for file in $(foreach mode,$(VIEWS_MODES),$(foreach corner,slow typ fast,$(VIEWS_WORK)/model_$(call views_prefix,$(mode))$(corner).sdc)); do \
	  test -f $$file || { echo "make: no $$file, run make views"; exit 1; }; \
	done
	failed=""; \
	for mode in $(VIEWS_MODES); do \
	  prefix=$$(test $$mode = func || echo $${mode}_); \
	  suffix=$$(test $$mode = func || echo _$$mode); \
	  python3 scripts/compare_views.py --mode $$mode --views $(VIEWS_DIR) $(if $(VIEWS_MODELS),--models $(VIEWS_MODELS)) \
	    --work $(VIEWS_WORK)/compare$$suffix --tolerance $(VIEWS_TOLERANCE_PS) --threads $(VIEWS_THREADS) --asynchronous rst_n presetn \
	    --corner slow "$(VIEWS_LIBS_slow)" $(VIEWS_WORK)/model_$${prefix}slow.sdc \
	    --corner typ "$(VIEWS_LIBS_typ)" $(VIEWS_WORK)/model_$${prefix}typ.sdc \
	    --corner fast "$(VIEWS_LIBS_fast)" $(VIEWS_WORK)/model_$${prefix}fast.sdc 2>&1 \
	    | tee $(VIEWS_WORK)/compare$$suffix.log || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: the timing models differ from the block in$$failed"; exit 1; fi
