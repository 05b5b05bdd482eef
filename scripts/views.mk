# Hand-off views of tse

VIEWS_RESULTS ?= $(PNR_RESULTS)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS ?= 4
INTEGRATION_SDC := flow/constraints/tse_integration.sdc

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

# Constraints of the routed layout
# The post-route repair leaves them as 6_1_fill.sdc, the flow's final step as
# 6_final.sdc. Both are the same file in a full flow run.
VIEWS_RESULTS_SDC = $(firstword $(wildcard $(VIEWS_RESULTS)/6_final.sdc $(VIEWS_RESULTS)/6_1_fill.sdc))

# The flow's abstract step in a results folder of its own
VIEWS_FLOW_DIRS := RESULTS_DIR=$(abspath $(VIEWS_WORK))/results LOG_DIR=$(abspath $(VIEWS_WORK))/logs \
  REPORTS_DIR=$(abspath $(VIEWS_WORK))/reports OBJECTS_DIR=$(abspath $(VIEWS_WORK))/objects

.PHONY: views-write views-lef-check views-sdc-check views-check

# Views of a routed layout
# VIEWS_RESULTS names the layout's results folder, which is only read.
views-write:
	@echo "make: hand-off views of $(VIEWS_RESULTS) into $(VIEWS_DIR)"
	@for file in 6_final.odb 6_final.gds 6_final.spef; do \
	  test -f $(VIEWS_RESULTS)/$$file || { echo "make: no $$file in $(VIEWS_RESULTS)"; exit 1; }; \
	done
	@test -n "$(VIEWS_RESULTS_SDC)" || { echo "make: no 6_final.sdc or 6_1_fill.sdc in $(VIEWS_RESULTS)"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK)/results
	ln -s $(abspath $(VIEWS_RESULTS))/6_final.odb $(VIEWS_WORK)/results/6_views.odb
	ln -s $(abspath $(VIEWS_RESULTS))/6_final.spef $(VIEWS_WORK)/results/6_views.spef
	@echo "make: constraints of the models without port drivers, which would be counted into every arc"
	grep -v '^set_driving_cell' $(VIEWS_RESULTS_SDC) > $(VIEWS_WORK)/results/6_views.sdc
	@echo "make: timing models, one corner a session"
	$(call run_layout,route,do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=slow $(VIEWS_FLOW_DIRS))
	cp $(VIEWS_WORK)/logs/generate_abstract.log $(VIEWS_WORK)/model_slow.log
	$(call run_layout,route,do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=typ $(VIEWS_FLOW_DIRS))
	cp $(VIEWS_WORK)/logs/generate_abstract.log $(VIEWS_WORK)/model_typ.log
	$(call run_layout,route,do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=fast $(VIEWS_FLOW_DIRS))
	cp $(VIEWS_WORK)/logs/generate_abstract.log $(VIEWS_WORK)/model_fast.log
	cp $(addprefix $(VIEWS_WORK)/results/tse_,slow.lib typ.lib fast.lib) $(VIEWS_DIR)/
	@echo "make: abstract and netlist"
	env VIEWS_LEF=$(abspath $(VIEWS_DIR))/tse.lef VIEWS_NETLIST=$(abspath $(VIEWS_DIR))/tse.v VIEWS_THREADS=$(VIEWS_THREADS) \
	  $(call run_layout_script,flow/scripts/views_abstract.tcl,$(VIEWS_RESULTS)/6_final.odb,) 2>&1 | tee $(VIEWS_WORK)/abstract.log
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/tse.gds
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/tse.spef
	@echo "make: integration constraints from the clock arrivals"
	for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(VIEWS_LIBS_slow)";; typ) libs="$(VIEWS_LIBS_typ)";; fast) libs="$(VIEWS_LIBS_fast)";; esac; \
	  env VIEWS_LIBERTY="$$libs" VIEWS_NETLIST=$(VIEWS_DIR)/tse.v VIEWS_SPEF=$(VIEWS_DIR)/tse.spef \
	    VIEWS_SDC=$(VIEWS_WORK)/results/6_views.sdc VIEWS_TABLE=$(VIEWS_WORK)/latency_$$corner.tsv \
	    sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/scripts/views_latency.tcl \
	    > $(VIEWS_WORK)/latency_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/latency_$$corner.log; exit 1; }; \
	  grep '^latency:' $(VIEWS_WORK)/latency_$$corner.log | sed "s/^/$$corner /"; \
	done
	tclsh flow/scripts/views_sdc.tcl $(VIEWS_WORK) $$(sha256sum $(VIEWS_DIR)/tse.spef | cut -c1-16) $(VIEWS_DIR)/tse.sdc
	@echo "make: views written"; ls -l $(VIEWS_DIR)

# Abstract: outline, pin edges and layers, obstructions
views-lef-check:
	@echo "make: check of the abstract $(VIEWS_DIR)/tse.lef"
	@test -f $(VIEWS_DIR)/tse.lef || { echo "make: no $(VIEWS_DIR)/tse.lef, run make views"; exit 1; }
	python3 scripts/check_lef.py $(VIEWS_DIR)/tse.lef

# Integration constraints: read cleanly at each corner, and committed as written
views-sdc-check:
	@echo "make: check of the integration constraints $(VIEWS_DIR)/tse.sdc"
	@test -f $(VIEWS_DIR)/tse.sdc || { echo "make: no $(VIEWS_DIR)/tse.sdc, run make views"; exit 1; }
	for corner in slow typ fast; do \
	  env TSE_CORNER=$$corner VIEWS_LIBERTY="$(VIEWS_LIBS_slow)" VIEWS_NETLIST=$(VIEWS_DIR)/tse.v VIEWS_SDC=$(VIEWS_DIR)/tse.sdc \
	    sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/scripts/views_read_sdc.tcl > $(VIEWS_WORK)/read_sdc_$$corner.log 2>&1 || true; \
	  cat $(VIEWS_WORK)/read_sdc_$$corner.log; \
	  if grep -q -E '^(Warning|Error)' $(VIEWS_WORK)/read_sdc_$$corner.log; then echo "make: $(VIEWS_DIR)/tse.sdc reads with warnings at $$corner"; exit 1; fi; \
	  grep -q '^read_sdc: done' $(VIEWS_WORK)/read_sdc_$$corner.log || { echo "make: the read of $(VIEWS_DIR)/tse.sdc at $$corner did not finish"; exit 1; }; \
	done
	@diff -u $(INTEGRATION_SDC) $(VIEWS_DIR)/tse.sdc || { echo "make: $(INTEGRATION_SDC) is not the one written from this layout; copy $(VIEWS_DIR)/tse.sdc over it"; exit 1; }
	@echo "make: $(INTEGRATION_SDC) reads cleanly and matches the layout"

# Timing models against the block's own timing
# VIEWS_SIGNOFF_RC names a folder of sign-off's parasitics (the parasitics
# folder of a sign-off run on the same layout), which the block is then timed
# with in place of the flow's single extraction corner.
VIEWS_SIGNOFF_RC ?=
VIEWS_BLOCK_SPEFS := $(if $(VIEWS_SIGNOFF_RC),--block-spef slow $(VIEWS_SIGNOFF_RC)/slow_1p08V_125C.spef \
  --block-spef typ $(VIEWS_SIGNOFF_RC)/typ_1p20V_25C.spef --block-spef fast $(VIEWS_SIGNOFF_RC)/fast_1p32V_m40C.spef)

views-check:
	@echo "make: timing models against the routed block, within $(VIEWS_TOLERANCE_PS) ps"
	@test -f $(VIEWS_WORK)/results/6_views.sdc || { echo "make: no views in $(VIEWS_DIR), run make views"; exit 1; }
	python3 scripts/compare_views.py --views $(VIEWS_DIR) $(if $(VIEWS_MODELS),--models $(VIEWS_MODELS)) $(VIEWS_BLOCK_SPEFS) \
	  --sdc $(VIEWS_WORK)/results/6_views.sdc --work $(VIEWS_WORK)/compare --tolerance $(VIEWS_TOLERANCE_PS) \
	  --threads $(VIEWS_THREADS) --corner slow "$(VIEWS_LIBS_slow)" --corner typ "$(VIEWS_LIBS_typ)" \
	  --corner fast "$(VIEWS_LIBS_fast)" 2>&1 | tee $(VIEWS_WORK)/compare.log
