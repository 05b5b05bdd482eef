# Tap path of the matched filter, hop by hop

package require json

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {path} {
  if {![file exists $path]} {
    puts "tap path: missing input $path"
    exit 1
  }
  return $path
}

set platform [setting PLATFORM_DIR [file join $root build platform ihp-sg13g2]]
set def [need [setting TAP_DEF ""]]
set spef [setting TAP_SPEF ""]
set sdc [setting TAP_SDC [file join $root flow constraints tse.sdc]]
set design_file [setting DESIGN_JSON [file join $root design.json]]
set lanes [setting TAP_LANES 2]

# Read the layout at the slow corner
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
read_lef [need [file join $platform lef sg13g2_tech.lef]]
read_lef [need [file join $platform lef sg13g2_stdcell.lef]]
read_liberty [need [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]]
foreach macro [dict get $design macros] {
  read_lef [need [file join $platform lef $macro.lef]]
  read_liberty [need [file join $platform lib ${macro}_slow_1p08V_125C.lib]]
}
puts "tap path: reading $def"
read_def $def

# Time func with the routed parasitics, or placement estimates before routing
set ::SIGNOFF_MODE func
if {$spef ne ""} {
  puts "tap path: reading [need $spef]"
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [need $sdc]
} else {
  set ::clock_tree_built 0
  set ::env(TSE_PLANNED_LATENCY) 1
  set ::env(TSE_CLOCK_LATENCY) [need [setting TSE_CLOCK_LATENCY [file join $root flow tech clock_latency.tsv]]]
  read_sdc [need $sdc]
  source [need [file join $platform setRC.tcl]]
  estimate_parasitics -placement
}

# Collect a register group by name and flat bit range
proc group {pattern {low 0} {high 100000}} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    set name [get_full_name $cell]
    if {![regexp {\[(\d+)\]\$} $name -> bit]} {
      set bit 0
    }
    if {$bit >= $low && $bit <= $high} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    puts "tap path: no register matches $pattern $low to $high"
    exit 1
  }
  return $found
}

proc lane_group {lane stage} {
  set found {}
  foreach cell [get_cells -quiet {u_mf.g_lane*}] {
    if {[string match "u_mf.g_lane?$lane?.u_cmac.$stage*" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    puts "tap path: no register of lane $lane at $stage"
    exit 1
  }
  return $found
}

proc centre {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Name the register groups of each stage
# Array registers are named by flat bit, so each group is a bit range, and
# the lane that a range feeds shows in the paths that reach it.
set slot_bits 24
set sample_bits 32
set stages {}
lappend stages [list rep_addr [group {u_mf.rep_addr*}] hist_addr [group {u_mf.hist_addr*}]]
set macros {}
foreach name {u_replica u_hist0 u_hist1 u_hist2 u_hist3} {
  lappend macros $name [group "$name.*"]
}
lappend stages $macros
lappend stages [list replica_read [group {u_mf.replica_read*}] hist_read [group {u_mf.hist_read*}]]
set transport {}
set operand {}
for {set part 0} {$part < $lanes} {incr part} {
  set low [expr {$part * $slot_bits}]
  set high [expr {$low + $slot_bits - 1}]
  lappend transport "tap_slot\[$low:$high\]" [group {u_mf.tap_slot*} $low $high]
  lappend operand "operand_tap\[$low:$high\]" [group {u_mf.operand_tap*} $low $high]
  set low [expr {$part * $sample_bits}]
  set high [expr {$low + $sample_bits - 1}]
  lappend transport "lane_sample\[$low:$high\]" [group {u_mf.lane_sample*} $low $high]
  lappend operand "operand_sample\[$low:$high\]" [group {u_mf.operand_sample*} $low $high]
}
lappend stages $transport $operand
set partial {}
set product {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend partial "lane $lane partial" [lane_group $lane partial]
  lappend product "lane $lane product" [lane_group $lane product]
}
lappend stages $partial $product
lappend stages [list accumulator [concat [group {u_mf.res_acc_i*}] [group {u_mf.res_acc_q*}]]]

# Report each group's place
puts "tap path: register groups"
puts [format "  %-22s %6s %10s %10s" group cells x_um y_um]
foreach stage $stages {
  foreach {name cells} $stage {
    lassign [centre $cells] x y
    puts [format "  %-22s %6d %10.1f %10.1f" $name [llength $cells] $x $y]
  }
}

# Time each hop into every group from the stage before
puts "tap path: worst setup path into each group from the stage before"
puts [format "  %-22s %9s %9s %9s  %s" group slack_ns arrive_ns span_um "start -> end"]
set failed 0
set previous {}
foreach stage $stages {
  if {$previous ne ""} {
    set sources {}
    foreach {name cells} $previous {
      lappend sources {*}$cells
    }
    foreach {name cells} $stage {
      set paths [find_timing_paths -from $sources -to $cells -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {$paths eq ""} {
        puts [format "  %-22s  no path from the stage before" $name]
        incr failed
        continue
      }
      set path [lindex $paths 0]
      set start [[sta::sta_to_db_pin [get_property $path startpoint]] getInst]
      set end [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
      lassign [location $start] x1 y1
      lassign [location $end] x2 y2
      set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set slack [get_property $path slack]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      puts [format "  %-22s %+9.3f %9.3f %9.1f  %s -> %s" $name $slack $arrival $span [$start getName] [$end getName]]
      if {$slack < 0} {
        incr failed
      }
    }
  }
  set previous $stage
}
if {$failed} {
  puts "tap path: FAIL, $failed groups without a path from the stage before or below zero slack"
  exit 1
}
puts "tap path: every hop of the tap path meets setup"
