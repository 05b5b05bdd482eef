# Post-route repair of tse

foreach name {ECO_INPUT ECO_OUTPUT ECO_SPEF_SLOW ECO_SPEF_FAST ECO_REPORT TSE_SDC PLATFORM_DIR LATE_REPAIR_OPTIONS ECO_HOLD_OPTIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)

proc platform_setting {name} {
  set handle [open [file join $::env(PLATFORM_DIR) config.mk]]
  set text [read $handle]
  close $handle
  if {![regexp -line -- "^export $name = (.*)\$" $text -> value]} {
    error "eco: the platform sets no $name"
  }
  return $value
}

# Read the routed layout and both corners
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}
read_db $::env(ECO_INPUT)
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
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
source $::env(TSE_SDC)

# Report the slack that sign-off's extraction gives
set report [open $::env(ECO_REPORT) w]
proc record {text} {
  puts "eco: $text"
  puts $::report $text
}
foreach corner {slow fast} {
  set setup($corner) [worst_slack -max -corner $corner]
  set hold($corner) [worst_slack -min -corner $corner]
  record [format "before  %-5s setup %+.3f ns, hold %+.3f ns" $corner $setup($corner) $hold($corner)]
}
set worst_setup [expr {min($setup(slow), $setup(fast))}]
set worst_hold [expr {min($hold(slow), $hold(fast))}]

# Plan the leaf sizes behind added clock cells (tse_mac2 only)
set balance_plan {}
if {[info exists ::env(ECO_BALANCE_PATTERN)] && $::env(ECO_BALANCE_PATTERN) ne ""} {
  source [file join [file dirname [info script]] balance_leaves.tcl]
  record "[expr {[llength $balance_plan] / 2}] leaf buffers behind $::env(ECO_BALANCE_PATTERN) to size"
}

# Keep the layout if nothing needs repair
if {[llength $balance_plan] == 0 && $worst_hold >= $hold_margin && $worst_setup >= $setup_margin} {
  record "no endpoint below the margins (hold $hold_margin ns, setup $setup_margin ns), layout kept"
  close $report
  write_db $::env(ECO_OUTPUT)
  exit 0
}

# Note the placement before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair with the metal fill and fillers taken out
# Hold repair pads only the ends below its margin (ECO_HOLD_OPTIONS), and
# setup repair changes only the cells of failing paths.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers
global_route -start_incremental
set_dont_use [platform_setting DONT_USE_CELLS]
foreach {name cell} $balance_plan {
  replace_cell [get_cells $name] $cell
}
if {[llength $balance_plan]} {
  foreach corner {slow fast} {
    set setup($corner) [worst_slack -max -corner $corner]
    set hold($corner) [worst_slack -min -corner $corner]
    record [format "sized   %-5s setup %+.3f ns, hold %+.3f ns (leaves sized)" $corner $setup($corner) $hold($corner)]
  }
  set worst_setup [expr {min($setup(slow), $setup(fast))}]
  set worst_hold [expr {min($hold(slow), $hold(fast))}]
}
if {$worst_hold < $hold_margin} {
  unset_dont_use [platform_setting HOLD_ONLY_CELLS]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$::env(ECO_HOLD_OPTIONS)
  set_dont_use [platform_setting HOLD_ONLY_CELLS]
}
if {$worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin {*}$::env(LATE_REPAIR_OPTIONS)
}

# Legalize only new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
record "[llength $changed] cells added or resized"

# Route again the nets of every changed cell
set touched {}
foreach inst $changed {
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
record "[dict size $touched] nets routed again"
global_route -end_incremental

# Repair antennas on the new routes
# The diodes are legalized like the repair cells, then the rows are filled.
repair_antennas
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement [platform_setting FILL_CELLS]
global_connect
detailed_route -output_drc [file join [file dirname $::env(ECO_REPORT)] eco_drc.rpt] -verbose 0
set antenna_nets [check_antennas]
record "antenna check after routing: $antenna_nets nets in violation"
density_fill -rules [file join $platform fill.json]
global_connect

# Read the slack again on global-route estimates of the changed nets
estimate_parasitics -global_routing
foreach corner {slow fast} {
  record [format "after   %-5s setup %+.3f ns, hold %+.3f ns (new nets estimated)" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $report
write_db $::env(ECO_OUTPUT)
