# Simulation checks of tse
# The Makefile includes this file after its own variables (SYNTH_DIR,
# PNR_RESULTS) and takes the fourstate, scan-shift, bench-nmac and reset-bench
# targets.

POPPY ?= poppy
SIM_THREADS ?= 2
SIM_DIR := build/simchecks
SIM_CACHE := $(abspath $(SIM_DIR)/cache)
SCAN_NETLIST ?= $(ECO_RESULTS)/6_final.v
POPPY_SIM := $(POPPY) sim --timescale 1ns/1ps -nospecify --seed 1 \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_CACHE)

.PHONY: fourstate rev2-fourstate scan-shift bench-nmac reset-bench

# Bench from X on the RTL and the synthesized netlist
fourstate: $(SYNTH_DIR)/netlist.v
	@echo "make: four-state runs of the bench on the RTL and $<"
	env POPPY=$(POPPY) THREADS=$(SIM_THREADS) BUILD=$(SIM_DIR)/fourstate tools/fourstate.sh $<

# Bench from X on the revision 2 RTL and the final netlist of its ECO
rev2-fourstate: $(REV2_RESULTS)/6_final.v $(REV2_SOURCE)/design.json
	@echo "make: four-state runs of the revision 2 bench on its RTL and $<"
	env POPPY=$(POPPY) THREADS=$(SIM_THREADS) BUILD=$(SIM_DIR)/rev2_fourstate DESIGN_JSON=$(REV2_SOURCE)/design.json \
	  tools/fourstate.sh $<

# Scan shift through every chain of the final netlist
# The post-route repair adds and resizes cells, so the chains are flushed in
# the netlist that is handed off.
scan-shift: $(SCAN_NETLIST)
	@echo "make: scan shift through the chains of $<"
	python3 scripts/scan_shift.py --build $(SIM_DIR)/scan --simulator "$(POPPY_SIM)" $<

# Bench at N_MAC 2 and 3
# Registers start at 0, as in the sign-off's build of the bench, so that
# these runs judge the lane count alone. Unknowns after reset are left to
# the four-state check.
bench-nmac:
	@echo "make: bench at N_MAC 2 and 3"
	env SIMULATOR="$(POPPY_SIM) --x-initial 0" BUILD=$(SIM_DIR)/nmac scripts/bench_nmac.sh 2 3

# Reset testbench on the RTL, from registers at 0 and from X
# The sign-off runs this testbench only in its coverage and mutants checks,
# which report a failing run as an error. The faults check runs this target
# instead, so that it can see each of its faults fail a run.
reset-bench:
	@echo "make: reset testbench on the RTL"
	env POPPY=$(POPPY) THREADS=$(SIM_THREADS) BUILD=$(SIM_DIR)/reset tools/reset_bench.sh
