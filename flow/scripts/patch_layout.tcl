# Functional patch of the routed layout

foreach name {PATCH_INPUT PATCH_FILE PATCH_OUTPUT PATCH_REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "patch: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
if {[info exists ::env(PATCH_THREADS)]} {
  set_thread_count $::env(PATCH_THREADS)
}

proc platform_setting {name} {
  set handle [open [file join $::env(PLATFORM_DIR) config.mk]]
  set text [read $handle]
  close $handle
  if {![regexp -line -- "^export $name = (.*)\$" $text -> value]} {
    error "patch: the platform sets no $name"
  }
  return $value
}

set report [open $::env(PATCH_REPORT) w]
proc record {text} {
  puts "patch: $text"
  puts $::report $text
}

# Read the routed layout and the patch
read_db $::env(PATCH_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PATCH_FILE)
record "[llength $patch_cells] cells to add, [llength $patch_sinks] inputs to reconnect"

# Liberty fanout limit, and the cells that the patch adds for its own needs
set fanout_limit 8
set buffer_master [$db findMaster sg13g2_buf_2]
set tie_masters {0 sg13g2_tielo 1 sg13g2_tiehi}
set tie_pins {0 L_LO 1 L_HI}

# Note every start cell, its place and its status
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}

# Take out metal fill and filler cells, and start incremental routing
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers
global_route -start_incremental

# Helpers for places and loads
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_center {net} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Names with brackets are escaped in the database
proc db_form {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [db_form $name]]
  }
  if {$net eq "NULL"} {
    error "patch: the layout has no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_form $name]]
  }
  return $inst
}

# Create the new cells
set new_cells {}
foreach entry $patch_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no cell $master_name"
  }
  if {[find_inst $name] ne "NULL"} {
    error "patch: the layout already has a cell $name"
  }
  set inst [odb::dbInst_create $block $master [db_form $name]]
  dict set new_cells $name $inst
}

# Create the new nets: outputs of copied logic and of new registers
set new_nets {}
proc reference_net {reference} {
  lassign $reference kind first second third
  switch $kind {
    new {
      set name $first
    }
    register {
      set name $third
    }
    default {
      return {}
    }
  }
  set id [join [lrange $reference 0 3] ,]
  if {![dict exists $::new_nets $id]} {
    if {[$::block findNet $name] ne "NULL" || [$::block findNet [db_form $name]] ne "NULL"} {
      set name "rev2_$name"
    }
    dict set ::new_nets $id [odb::dbNet_create $::block [db_form $name]]
  }
  return [dict get $::new_nets $id]
}

# Place each new cell among the cells that it connects
# Start cells on its nets, and the few nets of a reused signal, pull a new
# cell toward them; nets of a reused signal with many copies (a reset or
# enable tree) do not.
set anchors {}
set links {}
proc add_anchor {name point} {
  if {$point ne {}} {
    dict lappend ::anchors $name $point
  }
}
foreach entry $patch_pins {
  lassign $entry name pin reference
  set kind [lindex $reference 0]
  if {$kind eq "old"} {
    set nets [dict get $patch_nets [lindex $reference 1]]
    if {[llength $nets] <= 4} {
      foreach net_name $nets {
        add_anchor $name [net_center [find_net $net_name]]
      }
    }
  } else {
    dict lappend links [join [lrange $reference 0 3] ,] $name
  }
}
foreach entry $patch_sinks {
  lassign $entry name pin reference
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "patch: the layout has no cell $name"
  }
  dict lappend links [join [lrange $reference 0 3] ,] @[join [inst_center $inst] ,]
}

# Settle the places by averaging over the links
set all_points {}
dict for {name points} $anchors {
  lappend all_points {*}$points
}
set sum_x 0.0
set sum_y 0.0
foreach point $all_points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set fallback [list [expr {$sum_x / max(1, [llength $all_points])}] [expr {$sum_y / max(1, [llength $all_points])}]]
set place {}
dict for {name inst} $new_cells {
  if {[dict exists $anchors $name]} {
    set points [dict get $anchors $name]
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  } else {
    dict set place $name $fallback
  }
}
set cell_links {}
dict for {link members} $links {
  foreach member $members {
    if {[string index $member 0] ne "@"} {
      dict lappend cell_links $member $link
    }
  }
}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  dict for {name inst} $new_cells {
    set points {}
    if {[dict exists $anchors $name]} {
      set points [dict get $anchors $name]
    }
    if {[dict exists $cell_links $name]} {
      foreach link [dict get $cell_links $name] {
        foreach member [dict get $links $link] {
          if {$member eq $name} {
            continue
          }
          if {[string index $member 0] eq "@"} {
            lappend points [split [string range $member 1 end] ,]
          } else {
            lappend points [dict get $place $member]
          }
        }
      }
    }
    if {[llength $points] == 0} {
      dict set next $name [dict get $place $name]
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set place $next
}

# Legalize the new cells with every start cell locked
proc legalize {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name]} {
      $inst setPlacementStatus [lindex [dict get $::start $name] 0]
    }
  }
}
dict for {name inst} $new_cells {
  lassign [dict get $place $name] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
  $inst setPlacementStatus PLACED
}
legalize
set moved 0.0
dict for {name inst} $new_cells {
  set moved [expr {max($moved, [distance [inst_center $inst] [dict get $place $name]])}]
}
record [format "new cells legalized, largest move %.1f um" [expr {$moved / [$block getDbUnitsPerMicron]}]]

# Join a pin to the nearest net of a reused signal that has room
# A signal with no net of spare fanout nearby gets a buffer on its nearest
# net, which takes over one load of that net.
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc join_signal {iterm key} {
  set point [inst_center [$iterm getInst]]
  set best {}
  set best_distance {}
  set nearest {}
  set nearest_distance {}
  set source {}
  set source_distance {}
  set constant {}
  foreach net_name [dict get $::patch_nets $key] {
    set net [find_net $net_name]
    set driver [driver_of $net]
    if {$driver ne {} && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      set constant [expr {[[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"}]
    }
    set center [net_center $net]
    if {$center eq {} || [$net isDoNotTouch]} {
      continue
    }
    set span [distance $point $center]
    set room [expr {[net_loads $net] < $::fanout_limit}]
    if {$room && ($best eq {} || $span < $best_distance)} {
      set best $net
      set best_distance $span
    }
    if {[dict exists $::made_nets $net_name]} {
      continue
    }
    if {$nearest eq {} || $span < $nearest_distance} {
      set nearest $net
      set nearest_distance $span
    }
    if {$room && ($source eq {} || $span < $source_distance)} {
      set source $net
      set source_distance $span
    }
  }
  set micron [$::block getDbUnitsPerMicron]
  if {$best ne {} && $best_distance < 200 * $micron} {
    $iterm connect $best
    touch $best
    return
  }

  # Add a tie cell for a constant, else a buffer on a start net of the signal
  # The buffer hangs on the nearest start net with room, or takes over a
  # load of the nearest one, so that no new pin is more than one buffer
  # from the signal's start nets.
  if {$constant ne {}} {
    set cell [odb::dbInst_create $::block [$::db findMaster [dict get $::tie_masters $constant]] rev2_tie_[incr ::extra_count]]
    set net [odb::dbNet_create $::block rev2_tie_net_$::extra_count]
    [$cell findITerm [dict get $::tie_pins $constant]] connect $net
  } else {
    if {$source ne {} && $source_distance < 400 * $micron} {
      set nearest $source
    }
    if {$nearest eq {}} {
      error "patch: no net for signal $key"
    }
    set cell [odb::dbInst_create $::block $::buffer_master rev2_buffer_[incr ::extra_count]]
    set net [odb::dbNet_create $::block rev2_buffer_net_$::extra_count]
    [$cell findITerm X] connect $net
    set moved_load {}
    foreach candidate [$nearest getITerms] {
      if {![$candidate isOutputSignal]} {
        set moved_load $candidate
      }
    }
    if {$moved_load ne {} && [net_loads $nearest] >= $::fanout_limit} {
      $moved_load disconnect
      $moved_load connect $net
    }
    [$cell findITerm A] connect $nearest
    touch $nearest
  }
  lassign $point x y
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  dict set ::new_cells [$cell getName] $cell
  dict set ::made_nets [$net getName] 1
  dict lappend ::patch_nets $key [$net getName]
  $iterm connect $net
  touch $net
}
set extra_count 0
set made_nets {}

# Connect the new cells' pins
foreach entry $patch_pins {
  lassign $entry name pin reference
  set iterm [[dict get $new_cells $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $name has no pin $pin"
  }
  if {[lindex $reference 0] eq "old"} {
    join_signal $iterm [lindex $reference 1]
  } else {
    set net [reference_net $reference]
    $iterm connect $net
    touch $net
  }
}

# Reconnect the changed inputs of start cells
set old_nets {}
foreach entry $patch_sinks {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
    touch $old
  }
  $iterm disconnect
  if {[lindex $reference 0] eq "old"} {
    join_signal $iterm [lindex $reference 1]
  } else {
    set net [reference_net $reference]
    $iterm connect $net
    touch $net
  }
}
record "[dict size $new_nets] new nets, [llength $old_nets] inputs moved off their nets, $extra_count buffers or ties added for fanout"

# Split the new nets over the fanout limit
# Synthesis buffers a wide net, and the copy skips those buffers, so a new
# net with more loads than the limit gets a buffer for each group of its
# loads, grouped by place.
set fanout_count 0
proc split_fanout {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list $iterm [lindex [inst_center [$iterm getInst]] 0]]
    }
  }
  if {[llength $loads] <= $::fanout_limit} {
    return
  }
  set loads [lmap pair [lsort -real -index 1 $loads] {lindex $pair 0}]
  for {set first 0} {$first < [llength $loads]} {incr first $::fanout_limit} {
    set group [lrange $loads $first [expr {$first + $::fanout_limit - 1}]]
    set cell [odb::dbInst_create $::block $::buffer_master rev2_fanout_[incr ::fanout_count]]
    set branch [odb::dbNet_create $::block rev2_fanout_net_$::fanout_count]
    set xs 0.0
    set ys 0.0
    foreach iterm $group {
      lassign [inst_center [$iterm getInst]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      $iterm disconnect
      $iterm connect $branch
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $branch
    $cell setLocation [expr {int($xs / [llength $group])}] [expr {int($ys / [llength $group])}]
    $cell setPlacementStatus PLACED
    dict set ::new_cells [$cell getName] $cell
    touch $branch
  }
  touch $net
  split_fanout $net
}
foreach net [dict values $new_nets] {
  split_fanout $net
}
record "$fanout_count buffers added on new nets over the fanout limit"

# Sweep the logic that no longer drives anything
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach net_name [lsort -unique $old_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [net_loads $net] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND} && ![$input isOutputSignal]} {
        lappend old_nets [$input_net getName]
        touch $input_net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweep 1
  }
}
foreach net_name [lsort -unique $old_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net_name
    odb::dbNet_destroy $net
  }
}
record "[llength $removed] cells removed: [lsort $removed]"

# Clock and scan pins of the new registers
source [file join [file dirname [info script]] patch_clock_scan.tcl]

# Legalize what was added for fanout, the clock and the chains
legalize

# Route again every touched net
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
record "[dict size $touched] nets routed again"
global_route -end_incremental

# Repair antennas on the new routes, then fill the rows
repair_antennas
legalize
filler_placement [platform_setting FILL_CELLS]
global_connect
detailed_route -output_drc [file join [file dirname $::env(PATCH_REPORT)] patch_drc.rpt] -verbose 0
set antenna_nets [check_antennas]
record "antenna check after routing: $antenna_nets nets in violation"
density_fill -rules [file join $platform fill.json]
global_connect

# Check that no start cell moved
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getLocation] ne [lindex [dict get $start $name] 1]} {
    incr moved_cells
  }
}
record "$moved_cells start cells moved"

# List the added cells for the picture
set handle [open [file join [file dirname $::env(PATCH_REPORT)] patch_cells.txt] w]
foreach name [lsort [dict keys $new_cells]] {
  set inst [find_inst $name]
  if {$inst ne "NULL"} {
    puts $handle [$inst getName]
  }
}
close $handle
close $report
write_db $::env(PATCH_OUTPUT)
