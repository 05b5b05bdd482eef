# Timing repair after the clock tree

# Keep the repair to failing paths
source [file join [file dirname [info script]] late_repair.tcl]

# Reread the constraints against the built tree
set ::clock_tree_built 1
source $::env(TSE_SDC)
estimate_parasitics -placement

# Buffer the slow clock gates of synthesis
source [file join [file dirname [file dirname [info script]]] scripts gate_buffers.tcl]

# Clock the SRAMs ahead of the registers
source [file join [file dirname [file dirname [info script]]] scripts sram_clock.tcl]
estimate_parasitics -placement
report_clock_skew -setup

# Repair setup first, then hold with the delay cells freed
repair_timing_helper -setup
unset_dont_use $::env(HOLD_ONLY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_ONLY_CELLS)

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
