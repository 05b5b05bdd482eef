# Repair of the patched layout

foreach name {REPAIR_INPUT REPAIR_OUTPUT REPAIR_SPEF_SLOW REPAIR_SPEF_FAST REPAIR_REPORT REPAIR_NEW_CELLS
              REPAIR_PATHS TSE_SDC PLATFORM_DIR SETUP_SLACK_MARGIN RELEASE_SETUP_MARGIN HOLD_SLACK_MARGIN LATE_REPAIR_OPTIONS ECO_HOLD_OPTIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "repair: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set release_setup_margin $::env(RELEASE_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(REPAIR_THREADS)]} {
  set_thread_count $::env(REPAIR_THREADS)
}

proc platform_setting {name} {
  set handle [open [file join $::env(PLATFORM_DIR) config.mk]]
  set text [read $handle]
  close $handle
  if {![regexp -line -- "^export $name = (.*)\$" $text -> value]} {
    error "repair: the platform sets no $name"
  }
  return $value
}

# Append to the patch's report
set report [open $::env(REPAIR_REPORT) a]
proc record {text} {
  puts "repair: $text"
  puts $::report $text
  flush $::report
}

# Read the patched layout and both corners
read_db $::env(REPAIR_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
define_corners slow fast
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
foreach {corner names} $libraries {
  lassign $names cells suffix
  read_liberty -corner $corner [file join $platform lib $cells.lib]
  foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner $corner [file join $platform lib $macro$suffix.lib]
  }
}
source [file join $platform setRC.tcl]
read_spef -corner slow $::env(REPAIR_SPEF_SLOW)
read_spef -corner fast $::env(REPAIR_SPEF_FAST)
set ::clock_tree_built 1
source $::env(TSE_SDC)

# Sort the cells into start cells and the patch's own
set handle [open $::env(REPAIR_NEW_CELLS)]
set new_cells {}
foreach name [split [string trim [read $handle]] \n] {
  dict set new_cells $name 1
}
close $handle
set before {}
set patch_names {}
dict for {name flag} $new_cells {
  dict set patch_names [string map {\\ {}} $name] 1
}
set start_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER}} {
    continue
  }
  set name [$inst getName]
  set is_start [expr {![dict exists $new_cells $name]}]
  incr start_count $is_start
  dict set before $name [list $is_start [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
record "$start_count start cells, [dict size $new_cells] patch cells"

proc slack_line {label} {
  foreach corner {slow fast} {
    record [format "%-7s %-5s setup %+.3f ns, hold %+.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
slack_line before

# Write the worst setup paths, and record their ends
proc record_paths {label} {
  set file $::env(REPAIR_PATHS).$label
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^\s*Startpoint: (\S+)} $line -> from]} {
      continue
    }
    if {[regexp {^\s*Endpoint: (\S+)} $line -> to]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      record "$label path: $from to $to, slack $slack ns"
      incr found
    }
  }
  if {$found == 0} {
    error "repair: no path read from $file"
  }
}
record_paths before

# Take out metal fill and filler cells for the repair
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers
global_route -start_incremental
set_dont_use [platform_setting DONT_USE_CELLS]

# Check whether a resized start cell fits where it stands
# The cell keeps its origin, so a wider cell needs free sites on its right
# within its row, and no gap of one site beside its next cell.
proc fits_in_place {inst} {
  set box [$inst getBBox]
  set xlo [$box xMin]
  set xhi [$box xMax]
  set ylo [$box yMin]
  set yhi [$box yMax]
  set row_found 0
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $ylo && [$row_box xMin] <= $xlo && [$row_box xMax] >= $xhi} {
      set row_found 1
      set site [$row getSpacing]
      set row_end [$row_box xMax]
      break
    }
  }
  if {!$row_found} {
    return 0
  }
  set next $row_end
  foreach other [$::block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set name [$other getName]
    if {![dict exists $::before $name] || [[$other getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= $ylo || [$other_box yMin] >= $yhi || [$other_box xMax] <= $xlo} {
      continue
    }
    if {[$other_box xMin] < $xhi} {
      return 0
    }
    set next [expr {min($next, [$other_box xMin])}]
  }
  return [expr {$next - $xhi != $site}]
}

# Hold the setup repair to the paths through the patch
# The margin is the plan's target for revision 2, and ends below it whose
# worst path runs through start cells alone are left out of setup repair,
# since the release met them with its own margin.
proc through_patch {path_end} {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash > 0 && [dict exists $::patch_names [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]} {
      return 1
    }
  }
  return 0
}

proc patch_setup_slack {} {
  set worst $::setup_margin
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $::setup_margin] {
      if {[through_patch $path_end]} {
        set worst [expr {min($worst, [$path_end slack] * 1e9)}]
      }
    }
  }
  return $worst
}

proc exclude_start_paths {} {
  set excluded {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $::setup_margin] {
      if {![through_patch $path_end]} {
        lappend excluded [$path_end pin]
      }
    }
  }
  if {[llength $excluded]} {
    set_false_path -setup -to $excluded
  }
  return $excluded
}

# Repair hold, then setup on the paths through the patch
# The first round changes only the patch's cells and adds buffers, because
# a resized start cell reroutes start nets and their neighbours. Later
# rounds may resize start cells where the larger cell fits in place; any
# other start cell that the repair resized takes its old size again and is
# kept from the next round.
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
set kept {}
set resized_in_place {}
set start_touch {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] && ![$inst isDoNotTouch]} {
    dict set start_touch $name $inst
  }
}
for {set round 1} {$round <= 4} {incr round} {
  if {$round == 1} {
    foreach inst [dict values $start_touch] {
      $inst setDoNotTouch 1
    }
  } elseif {$round == 2} {
    foreach inst [dict values $start_touch] {
      $inst setDoNotTouch 0
    }
    if {[patch_setup_slack] >= $setup_margin} {
      break
    }
  }
  foreach name [dict keys $kept] {
    [$block findInst $name] setDoNotTouch 1
  }
  if {[worst_slack -min -corner slow] < $hold_margin || [worst_slack -min -corner fast] < $hold_margin} {
    unset_dont_use [platform_setting HOLD_ONLY_CELLS]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $release_setup_margin {*}$::env(ECO_HOLD_OPTIONS)
    set_dont_use [platform_setting HOLD_ONLY_CELLS]
  }
  set excluded [exclude_start_paths]
  if {$round == 1} {
    record "[llength $excluded] ends below the setup margin with no patch cell on their worst path, left to the release margin"
  }
  if {[worst_slack -max -corner slow] < $setup_margin || [worst_slack -max -corner fast] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options {*}$::env(LATE_REPAIR_OPTIONS)
  }
  if {[llength $excluded]} {
    unset_path_exceptions -setup -to $excluded
  }
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] is_start master_name location orient
    if {!$is_start} {
      continue
    }
    if {[[$inst getMaster] getName] eq $master_name} {
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
      }
      continue
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    if {[fits_in_place $inst]} {
      dict set resized_in_place $name 1
      continue
    }
    $inst swapMaster [$db findMaster $master_name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    dict set kept $name 1
    dict unset resized_in_place $name
    incr reverted
  }
  record [format "repair round %d: %d start cells resized in place, %d sizes taken back, setup on patch paths %+.3f ns or more" \
    $round [dict size $resized_in_place] $reverted [patch_setup_slack]]
  if {$round > 1 && $reverted == 0} {
    break
  }
}
foreach inst [dict values $start_touch] {
  $inst setDoNotTouch 0
}
foreach name [dict keys $kept] {
  [$block findInst $name] setDoNotTouch 0
}
slack_line repaired

# Check that every start cell is still there
set lost 0
dict for {name entry} $before {
  if {[lindex $entry 0] && [$block findInst $name] eq "NULL"} {
    record "start cell $name was removed"
    incr lost
  }
}
if {$lost} {
  error "repair: $lost start cells removed"
}

# Legalize the repair's own cells around every placed one
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || [$inst getPlacementStatus] eq "LOCKED"} {
      continue
    }
    set entry [dict get $::before $name]
    if {![lindex $entry 0] && [[$inst getMaster] getName] ne [lindex $entry 1]} {
      continue
    }
    dict set locked $name [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name entry} $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}
legalize
check_placement

# Count what the repair changed
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 1]} {
    lappend resized $inst
  }
}
set patch_resized [expr {[llength $resized] - [dict size $resized_in_place]}]
record "[llength $added] cells added, [dict size $resized_in_place] start cells and $patch_resized patch cells resized"

# Route again the nets of every changed cell
set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
record "[dict size $touched] nets routed again by the repair"
global_route -end_incremental

# Repair antennas, fill the rows and route
repair_antennas
legalize
filler_placement [platform_setting FILL_CELLS]
global_connect
detailed_route -output_drc [file join [file dirname $::env(REPAIR_REPORT)] repair_drc.rpt] -verbose 0
set antenna_nets [check_antennas]
record "antenna check after the repair: $antenna_nets nets in violation"
density_fill -rules [file join $platform fill.json]
global_connect

# Check that no start cell moved
set moved 0
dict for {name entry} $before {
  lassign $entry is_start master_name location
  if {!$is_start} {
    continue
  }
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
record "$moved start cells moved by the repair"

# Read the slack again on global-route estimates of the changed nets
estimate_parasitics -global_routing
slack_line after
if {[worst_slack -max -corner slow] < $setup_margin} {
  record_paths after
}
close $report
write_db $::env(REPAIR_OUTPUT)
