# Synthesis of tse with gatesyn

# Settings from tools/tools.mk
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synthesis: $name is not set"
  }
  return $::env($name)
}

proc optional {name} {
  if {![info exists ::env($name)]} {
    return ""
  }
  return $::env($name)
}

set platform [setting PLATFORM_DIR]
set out [setting SYNTH_DIR]
set top [setting SYNTH_TOP]
file mkdir $out
puts "synthesis: top $top into $out"

# Libraries, slow corner, cells first
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [setting SYNTH_MACROS] {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
set_dont_use [concat [setting DONT_USE_CELLS] [setting SCAN_CELLS]]
# Clock gating of the derivative: the kit's scan clock gate, which the
# platform bars from other use, serves as the gate of register enables
set clock_gate [optional SYNTH_CLOCK_GATE]
if {$clock_gate ne ""} {
  unset_dont_use $clock_gate
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count [setting SYNTH_THREADS]
flow_source $platform/setRC.tcl

# Sources
# Array bits are named by their place in the whole array, as the sign-off's
# reading of the RTL names them.
set parameters {}
foreach word [optional SYNTH_PARAMETERS] {
  lappend parameters -parameter $word
}
read_rtl -top $top {*}$parameters -arrays registers -ignore_assertions [setting SYNTH_FILES]

# Registers keep their names and places for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units kept apart, for the size of each unit
if {[optional SYNTH_KEEP_UNITS] ne ""} {
  set_keep_hierarchy -all -across
}

# Enables of register groups as clock gates: the gate cell and the fewest and
# most register bits behind one gate
if {$clock_gate ne ""} {
  set bits [optional SYNTH_CLOCK_GATE_BITS]
  set except [optional SYNTH_CLOCK_GATE_EXCEPT]
  if {[optional SYNTH_KEEP_UNITS] ne ""} {
    set except [string map {. /} $except]
  }
  set_clock_gating -cells $clock_gate -min_bits [lindex $bits 0] -max_bits [lindex $bits 1] \
    {*}[expr {[llength $except] ? [list -except $except] : {}}]
  puts "synthesis: clock gating with $clock_gate, $bits bits a gate"
}

# Constraints
read_sdc -read_dir /opt/signoff [setting SDC_FILE]
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synthesis: [llength $gates] clock gates held"

# Build
file delete -force $out/stages
synthesize -stages $out/stages
report_results
report_checks -path_count 5 > $out/timing.txt
report_cell_usage > $out/cells.txt
write_netlist $out/netlist.v
if {$clock_gate ne ""} {
  file delete -force $out/hints
  write_hints $out/hints
}

# Count cells and area with and without buffers, and after a scan swap
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set figures [dict create cells 0 area 0.0 buffers 0 buffer_area 0.0 inverters 0 flops 0 flop_area 0.0 scan_area 0.0 macros 0 macro_area 0.0 ties 0]
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    dict incr figures macros
    dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    continue
  }
  dict incr figures cells
  dict set figures area [expr {[dict get $figures area] + $area}]
  if {[get_property $cell is_buffer]} {
    dict incr figures buffers
    dict set figures buffer_area [expr {[dict get $figures buffer_area] + $area}]
  }
  if {[get_property $cell is_inverter]} {
    dict incr figures inverters
  }
  if {[string match sg13g2_tie* $name]} {
    dict incr figures ties
  }
  if {[dict exists $scan_twin $name]} {
    dict incr figures flops
    dict set figures flop_area [expr {[dict get $figures flop_area] + $area}]
    set twin [get_lib_cells */[dict get $scan_twin $name]]
    dict set figures scan_area [expr {[dict get $figures scan_area] + [get_property $twin area]}]
  }
}
set cells [dict get $figures cells]
set area [dict get $figures area]
set buffers [dict get $figures buffers]
set buffer_area [dict get $figures buffer_area]
set scan_delta [expr {[dict get $figures scan_area] - [dict get $figures flop_area]}]

# Write the summary
set handle [open $out/summary.txt w]
puts $handle "top $top [optional SYNTH_PARAMETERS]"
puts $handle [format "%-34s %8s %12s" "" cells "area (um2)"]
puts $handle [format "%-34s %8d %12.1f" "standard cells" $cells $area]
puts $handle [format "%-34s %8d %12.1f" "  of which buffers" $buffers $buffer_area]
puts $handle [format "%-34s %8d %12.1f" "without buffers" [expr {$cells - $buffers}] [expr {$area - $buffer_area}]]
puts $handle [format "%-34s %8d %12.1f" "flip-flops (plain)" [dict get $figures flops] [dict get $figures flop_area]]
puts $handle [format "%-34s %8d %12.1f" "with scan flops" $cells [expr {$area + $scan_delta}]]
puts $handle [format "%-34s %8d %12.1f" "with scan flops, without buffers" [expr {$cells - $buffers}] [expr {$area + $scan_delta - $buffer_area}]]
puts $handle [format "%-34s %8d %12.1f" "macros" [dict get $figures macros] [dict get $figures macro_area]]
puts $handle [format "%-34s %8d" "inverters" [dict get $figures inverters]]
puts $handle [format "%-34s %8d" "tie cells" [dict get $figures ties]]
close $handle
puts "synthesis: summary in $out/summary.txt"
