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
  flush $::report
}

# Read the routed layout and the patch
read_db $::env(PATCH_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(PATCH_FILE)
if {![info exists patch_twins]} {
  set patch_twins {}
}
record "[llength $patch_cells] cells to add, [llength $patch_sinks] inputs to reconnect, [dict size $patch_twins] registers with a twin"

# Fanout limit, and the cells that the patch adds for its own needs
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

proc nearest_pin {net point} {
  set nearest {}
  set reach {}
  set points [lmap iterm [$net getITerms] {inst_center [$iterm getInst]}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  foreach candidate $points {
    set span [distance $point $candidate]
    if {$reach eq {} || $span < $reach} {
      set nearest $candidate
      set reach $span
    }
  }
  return $nearest
}

proc net_reach {net point} {
  set nearest [nearest_pin $net $point]
  if {$nearest eq {}} {
    return {}
  }
  return [distance $point $nearest]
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

proc average {points} {
  set xs 0.0
  set ys 0.0
  foreach point $points {
    set xs [expr {$xs + [lindex $point 0]}]
    set ys [expr {$ys + [lindex $point 1]}]
  }
  return [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return 0.0
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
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

# Map the free sites of every row
# Each row is a string with one character a site, 1 where a cell, macro or
# placement blockage covers it. Filler cells are gone, so their sites count
# as free.
set rows {}
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [llength $rows]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$row getSpacing] [$row getSiteCount] [$row getOrient]]
  set row_map($index) [string repeat 0 [$row getSiteCount]]
  dict lappend rows_at [$box yMin] $index
}

proc occupy {xlo ylo xhi yhi} {
  if {[dict exists $::rows_at $ylo]} {
    set candidates [dict get $::rows_at $ylo]
  } else {
    set candidates [lsearch -all [lrepeat [llength $::rows] x] x]
  }
  foreach index $candidates {
    lassign [lindex $::rows $index] row_ylo row_yhi x0 step count
    if {$ylo >= $row_yhi || $yhi <= $row_ylo} {
      continue
    }
    set first [expr {max(0, ($xlo - $x0) / $step)}]
    set last [expr {min($count - 1, ($xhi - $x0 + $step - 1) / $step - 1)}]
    if {$first > $last} {
      continue
    }
    set ::row_map($index) [string replace $::row_map($index) $first $last [string repeat 1 [expr {$last - $first + 1}]]]
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Place a cell in the free sites nearest a point
# Rows are searched outward from the point, and in each row the nearest run
# of free sites on either side. A run is refused where it would leave a gap
# of one site beside it, because the legalizer treats such a gap as a fault.
proc gap_allowed {text first width} {
  set left [expr {$first - 1}]
  if {$left >= 0 && [string index $text $left] eq "0" && [string index $text [expr {$left - 1}]] ne "0"} {
    return 0
  }
  set right [expr {$first + $width}]
  if {$right < [string length $text] && [string index $text $right] eq "0" && [string index $text [expr {$right + 1}]] ne "0"} {
    return 0
  }
  return 1
}

proc nearest_run {index goal width} {
  set text $::row_map($index)
  set pattern [string repeat 0 $width]
  set found {}
  set from [expr {max(0, $goal)}]
  while {[set first [string first $pattern $text $from]] >= 0} {
    if {[gap_allowed $text $first $width]} {
      set found $first
      break
    }
    set from [expr {$first + 1}]
  }
  set upto [expr {min([string length $text] - 1, $goal + $width - 1)}]
  while {$upto >= $width - 1 && [set first [string last $pattern $text $upto]] >= 0} {
    if {[gap_allowed $text $first $width]} {
      if {$found eq {} || abs($first - $goal) < abs($found - $goal)} {
        set found $first
      }
      break
    }
    set upto [expr {$first + $width - 2}]
  }
  return $found
}

set spans {}
proc place_cell {inst point {kind logic}} {
  lassign $point x y
  set master [$inst getMaster]
  set best {}
  set best_cost {}
  set order [lsort -real -index 1 [lmap row $::rows {
    list [incr index_counter] [expr {abs(([lindex $row 0] + [lindex $row 1]) / 2.0 - $y)}]
  }]]
  foreach pair $order {
    lassign $pair number height_cost
    set index [expr {$number - 1}]
    if {$best ne {} && $height_cost >= $best_cost} {
      break
    }
    lassign [lindex $::rows $index] row_ylo row_yhi x0 step count
    if {[$master getHeight] != $row_yhi - $row_ylo} {
      continue
    }
    set width [expr {([$master getWidth] + $step - 1) / $step}]
    set goal [expr {int(round(($x - $x0) / double($step) - $width / 2.0))}]
    set first [nearest_run $index $goal $width]
    if {$first eq {}} {
      continue
    }
    set cost [expr {$height_cost + abs($x0 + ($first + $width / 2.0) * $step - $x)}]
    if {$best eq {} || $cost < $best_cost} {
      set best [list $index $first $width]
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "patch: no free sites for [$inst getName]"
  }
  lassign $best index first width
  lassign [lindex $::rows $index] row_ylo row_yhi x0 step count orient
  $inst setOrient $orient
  $inst setLocation [expr {$x0 + $first * $step}] $row_ylo
  $inst setPlacementStatus PLACED
  set ::row_map($index) [string replace $::row_map($index) $first [expr {$first + $width - 1}] [string repeat 1 $width]]
  set span [expr {[distance $point [inst_center $inst]] / $::micron}]
  dict lappend ::spans $kind $span
  return $span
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

# Collect what pulls each new cell
# Start cells on its nets, and the few nets of a reused signal, pull a new
# cell toward them; nets of a reused signal with many copies (a reset or
# enable tree) do not. A register with a twin is anchored at the twin alone.
set anchors {}
set links {}
proc add_anchor {name anchor} {
  if {$anchor ne {}} {
    dict lappend ::anchors $name $anchor
  }
}
foreach entry $patch_pins {
  lassign $entry name pin reference
  set kind [lindex $reference 0]
  if {$kind eq "old"} {
    set nets [dict get $patch_nets [lindex $reference 1]]
    if {[llength $nets] <= 4} {
      foreach net_name $nets {
        set net [find_net $net_name]
        if {[net_center $net] ne {}} {
          add_anchor $name $net
        }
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
set twin_points {}
dict for {name twin} $patch_twins {
  if {![dict exists $new_cells $name]} {
    error "patch: twin given for $name, which the patch does not add"
  }
  set inst [find_inst $twin]
  if {$inst eq "NULL" || ![dict exists $start [$inst getName]]} {
    error "patch: the twin $twin of $name is not a start cell"
  }
  dict set twin_points $name [inst_center $inst]
}
set cell_links {}
dict for {link members} $links {
  foreach member $members {
    if {[string index $member 0] ne "@"} {
      dict lappend cell_links $member $link
    }
  }
}

# Estimate every place by averaging over the links
# A reused net pulls a cell toward its pin nearest the cell, since the new
# wire joins the net there.
set all_points {}
dict for {name nets} $anchors {
  lappend all_points {*}[lmap net $nets {net_center $net}]
}
set fallback [average $all_points]
set place {}
dict for {name inst} $new_cells {
  if {[dict exists $twin_points $name]} {
    dict set place $name [dict get $twin_points $name]
  } elseif {[dict exists $anchors $name]} {
    dict set place $name [average [lmap net [dict get $anchors $name] {net_center $net}]]
  } else {
    dict set place $name $fallback
  }
}

proc target_of {name} {
  if {[dict exists $::twin_points $name]} {
    return [dict get $::twin_points $name]
  }
  set points {}
  if {[dict exists $::anchors $name]} {
    set here [dict get $::place $name]
    set points [lmap net [dict get $::anchors $name] {nearest_pin $net $here}]
  }
  if {[dict exists $::cell_links $name]} {
    foreach link [dict get $::cell_links $name] {
      foreach member [dict get $::links $link] {
        if {$member eq $name} {
          continue
        }
        if {[string index $member 0] eq "@"} {
          lappend points [split [string range $member 1 end] ,]
        } else {
          lappend points [dict get $::place $member]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    return [dict get $::place $name]
  }
  return [average $points]
}

for {set round 0} {$round < 40} {incr round} {
  set next {}
  dict for {name inst} $new_cells {
    dict set next $name [target_of $name]
  }
  set place $next
}

# Place the new cells, the most connected to placed cells first
# Each target is taken again from the links once its neighbours stand, so a
# cell follows the places that its neighbours really got.
set fixed {}
set total {}
dict for {name inst} $new_cells {
  set count 0
  set all 0
  if {[dict exists $anchors $name]} {
    set count [llength [dict get $anchors $name]]
  }
  if {[dict exists $twin_points $name]} {
    set count 1000
  }
  if {[dict exists $cell_links $name]} {
    foreach link [dict get $cell_links $name] {
      foreach member [dict get $links $link] {
        if {[string index $member 0] eq "@"} {
          incr count
        }
        incr all
      }
    }
  }
  dict set fixed $name $count
  dict set total $name [expr {$count + $all}]
}
set unplaced [dict keys $new_cells]
while {[llength $unplaced]} {
  set chosen {}
  foreach name $unplaced {
    set score [list [dict get $fixed $name] [dict get $total $name]]
    if {$chosen eq {} || [lindex $score 0] > [lindex $best_score 0] ||
        ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
      set chosen $name
      set best_score $score
    }
  }
  set inst [dict get $new_cells $chosen]
  set kind [expr {[dict exists $twin_points $chosen] ? "twin" : "logic"}]
  place_cell $inst [target_of $chosen] $kind
  dict set place $chosen [inst_center $inst]
  set unplaced [lsearch -all -inline -not -exact $unplaced $chosen]
  if {[dict exists $cell_links $chosen]} {
    foreach link [dict get $cell_links $chosen] {
      foreach member [dict get $links $link] {
        if {$member ne $chosen && [string index $member 0] ne "@"} {
          dict incr fixed $member
        }
      }
    }
  }
}
set patch_spans [concat {*}[lmap kind {logic twin} {expr {[dict exists $spans $kind] ? [dict get $spans $kind] : {}}}]]
record [format "new cells placed in free sites, target to cell largest %.1f um, median %.1f um" \
  [tcl::mathfunc::max 0 {*}$patch_spans] [median $patch_spans]]

# Join pins to reused signals
# A pin takes the nearest net of its signal that has room and a pin within
# 200 um. Pins left over are grouped, at most eight within 100 um, and each
# group gets a buffer on the nearest start net with room within 400 um, or
# else on the nearest start net, taking over one of its loads, so that no
# new pin is more than one buffer from the signal's start nets. Constants
# are grouped in the same way onto new tie cells, because the layout's tie
# nets are dont_touch.
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}
set extra_count 0
set made_nets {}
set constant_pins {0 {} 1 {}}

proc constant_value {key} {
  foreach net_name [dict get $::patch_nets $key] {
    set driver [driver_of [find_net $net_name]]
    if {$driver ne {}} {
      set master_name [[[$driver getInst] getMaster] getName]
      if {$master_name eq "sg13g2_tiehi"} {
        return 1
      }
      if {$master_name eq "sg13g2_tielo"} {
        return 0
      }
    }
  }
  return {}
}

proc cluster {pending} {
  set groups {}
  while {[llength $pending]} {
    set seed [lindex [lsort -real -index 0 [lmap entry $pending {list [lindex $entry 1 0] $entry}]] 0 1]
    set seed_point [lindex $seed 1]
    set ranked [lsort -real -index 0 [lmap entry $pending {list [distance $seed_point [lindex $entry 1]] $entry}]]
    set group {}
    foreach pair $ranked {
      if {[llength $group] >= $::fanout_limit || [lindex $pair 0] > 100 * $::micron} {
        break
      }
      lappend group [lindex $pair 1]
    }
    lappend groups $group
    set pending [lmap pair [lrange $ranked [llength $group] end] {lindex $pair 1}]
  }
  return $groups
}

proc join_signal {key iterms} {
  set constant [constant_value $key]
  if {$constant ne {}} {
    foreach iterm $iterms {
      dict lappend ::constant_pins $constant [list $iterm [inst_center [$iterm getInst]]]
    }
    return
  }
  set pending {}
  foreach iterm $iterms {
    set point [inst_center [$iterm getInst]]
    set best {}
    set best_distance {}
    foreach net_name [dict get $::patch_nets $key] {
      set net [find_net $net_name]
      if {[$net isDoNotTouch] || [net_loads $net] >= $::fanout_limit} {
        continue
      }
      set span [net_reach $net $point]
      if {$span eq {}} {
        continue
      }
      if {$best eq {} || $span < $best_distance} {
        set best $net
        set best_distance $span
      }
    }
    if {$best ne {} && $best_distance < 200 * $::micron} {
      $iterm connect $best
      touch $best
    } else {
      lappend pending [list $iterm $point]
    }
  }
  foreach group [cluster $pending] {
    while {[llength $group]} {
      set group [buffer_group $key $group]
    }
  }
}

# Hang one buffer on the signal for a group, and return the pins left over
proc buffer_group {key group} {
  set center [average [lmap entry $group {lindex $entry 1}]]
  set source {}
  set source_distance {}
  set nearest {}
  set nearest_distance {}
  foreach net_name [dict get $::patch_nets $key] {
    if {[dict exists $::made_nets $net_name]} {
      continue
    }
    set net [find_net $net_name]
    set span [net_reach $net $center]
    if {$span eq {} || [$net isDoNotTouch]} {
      continue
    }
    if {$nearest eq {} || $span < $nearest_distance} {
      set nearest $net
      set nearest_distance $span
    }
    if {[net_loads $net] < $::fanout_limit && ($source eq {} || $span < $source_distance)} {
      set source $net
      set source_distance $span
    }
  }
  set taken {}
  if {$source ne {} && $source_distance < 400 * $::micron} {
    set nearest $source
  } elseif {$nearest eq {}} {
    error "patch: no start net for signal $key"
  } elseif {[net_loads $nearest] >= $::fanout_limit} {
    set taken_distance {}
    foreach candidate [$nearest getITerms] {
      if {[$candidate isOutputSignal]} {
        continue
      }
      set span [distance $center [inst_center [$candidate getInst]]]
      if {$taken eq {} || $span < $taken_distance} {
        set taken $candidate
        set taken_distance $span
      }
    }
  }
  set rest {}
  if {$taken ne {} && [llength $group] >= $::fanout_limit} {
    set rest [lrange $group [expr {$::fanout_limit - 1}] end]
    set group [lrange $group 0 [expr {$::fanout_limit - 2}]]
  }

  set cell [odb::dbInst_create $::block $::buffer_master rev2_buffer_[incr ::extra_count]]
  set net [odb::dbNet_create $::block rev2_buffer_net_$::extra_count]
  [$cell findITerm X] connect $net
  set points [lmap entry $group {lindex $entry 1}]
  if {$taken ne {}} {
    $taken disconnect
    $taken connect $net
    lappend points [inst_center [$taken getInst]]
  }
  set tap {}
  foreach iterm [$nearest getITerms] {
    set pin_point [inst_center [$iterm getInst]]
    if {$tap eq {} || [distance $center $pin_point] < [distance $center $tap]} {
      set tap $pin_point
    }
  }
  if {$tap ne {}} {
    lappend points $tap
  }
  [$cell findITerm A] connect $nearest
  touch $nearest
  foreach entry $group {
    [lindex $entry 0] connect $net
  }
  place_cell $cell [average $points] buffer
  dict set ::new_cells [$cell getName] $cell
  dict set ::made_nets [$net getName] 1
  dict lappend ::patch_nets $key [$net getName]
  touch $net
  return $rest
}

proc place_ties {} {
  set count 0
  dict for {value pins} $::constant_pins {
    foreach group [cluster $pins] {
      set cell [odb::dbInst_create $::block [$::db findMaster [dict get $::tie_masters $value]] rev2_tie_[incr ::extra_count]]
      set net [odb::dbNet_create $::block rev2_tie_net_$::extra_count]
      [$cell findITerm [dict get $::tie_pins $value]] connect $net
      foreach entry $group {
        [lindex $entry 0] connect $net
      }
      place_cell $cell [average [lmap entry $group {lindex $entry 1}]] tie
      dict set ::new_cells [$cell getName] $cell
      touch $net
      incr count
    }
    dict set ::constant_pins $value {}
  }
  return $count
}

# Reconnect the changed inputs of start cells first
# A net that loses a load here has room for a new pin of its signal.
set old_nets {}
set joins {}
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
    dict lappend joins [lindex $reference 1] $iterm
  } else {
    set net [reference_net $reference]
    $iterm connect $net
    touch $net
  }
}
set moved_inputs [llength $old_nets]

# Sweep the logic that no longer drives anything
# Nets of a signal that the patch reuses are kept on the first sweep, and
# a later sweep takes those that no pin joined.
proc sweep {protected} {
  set removed {}
  set again 1
  while {$again} {
    set again 0
    foreach net_name [lsort -unique $::old_nets] {
      if {[dict exists $protected $net_name]} {
        continue
      }
      set net [$::block findNet $net_name]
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
          lappend ::old_nets [$input_net getName]
          touch $input_net
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      set again 1
    }
  }
  foreach net_name [lsort -unique $::old_nets] {
    set net [$::block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched $net_name
      odb::dbNet_destroy $net
    }
  }
  return $removed
}
set reused {}
foreach entry $patch_pins {
  set reference [lindex $entry 2]
  if {[lindex $reference 0] eq "old"} {
    foreach net_name [dict get $patch_nets [lindex $reference 1]] {
      dict set reused $net_name 1
      dict set reused [db_form $net_name] 1
    }
  }
}
set removed [sweep $reused]

# Connect the new cells' pins
foreach entry $patch_pins {
  lassign $entry name pin reference
  set iterm [[dict get $new_cells $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $name has no pin $pin"
  }
  if {[lindex $reference 0] eq "old"} {
    dict lappend joins [lindex $reference 1] $iterm
  } else {
    set net [reference_net $reference]
    $iterm connect $net
    touch $net
  }
}
set join_count 0
dict for {key iterms} $joins {
  incr join_count [llength $iterms]
  join_signal $key $iterms
}
set buffer_count $extra_count
set tie_count [place_ties]
record "[dict size $new_nets] new nets, $moved_inputs inputs moved off their nets, $join_count pins joined to reused signals"
record "$buffer_count buffers and $tie_count ties added for fanout"

# Split the new nets over the fanout limit
# Synthesis buffers a wide net, and the copy skips those buffers, so a new
# net with more loads than the limit gets a buffer for each group of its
# loads, grouped by place.
set fanout_count 0
proc split_fanout {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list $iterm [inst_center [$iterm getInst]]]
    }
  }
  if {[llength $loads] <= $::fanout_limit} {
    return
  }
  set driver [driver_of $net]
  set pending $loads
  while {[llength $pending]} {
    set seed_point [lindex [lsort -real -index 1 [lmap entry $pending {list $entry [lindex $entry 1 0]}]] 0 0 1]
    set ranked [lsort -real -index 0 [lmap entry $pending {list [distance $seed_point [lindex $entry 1]] $entry}]]
    set group [lmap pair [lrange $ranked 0 [expr {$::fanout_limit - 1}]] {lindex $pair 1}]
    set pending [lmap pair [lrange $ranked $::fanout_limit end] {lindex $pair 1}]
    set cell [odb::dbInst_create $::block $::buffer_master rev2_fanout_[incr ::fanout_count]]
    set branch [odb::dbNet_create $::block rev2_fanout_net_$::fanout_count]
    set points {}
    foreach entry $group {
      lassign $entry iterm point
      $iterm disconnect
      $iterm connect $branch
      lappend points $point
    }
    if {$driver ne {}} {
      lappend points [inst_center [$driver getInst]]
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $branch
    place_cell $cell [average $points] fanout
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

# Sweep again, now that every pin is joined
lappend removed {*}[sweep {}]
record "[llength $removed] cells removed: [lsort $removed]"

# Clock and scan pins of the new registers
source [file join [file dirname [info script]] patch_clock_scan.tcl]

# Report where the added cells went
foreach kind {buffer tie fanout clock} {
  if {[dict exists $spans $kind]} {
    set values [dict get $spans $kind]
    record [format "%d %s cells placed, target to cell largest %.1f um, median %.1f um" [llength $values] $kind \
      [tcl::mathfunc::max {*}$values] [median $values]]
  }
}

# Legalize with every placed cell locked
# Every start and new cell already stands on a free site, so the legalizer
# only checks them and places what later steps add.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {([dict exists $::start $name] || [dict exists $::new_cells $name]) && [$inst getPlacementStatus] ne "LOCKED"} {
      dict set locked $name [list $inst [$inst getPlacementStatus] [$inst getLocation]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  dict for {name entry} $locked {
    lassign $entry inst status location
    if {[$inst getLocation] ne $location} {
      incr moved
    }
    $inst setPlacementStatus $status
  }
  return $moved
}
record "legalizer moved [legalize] placed cells"
check_placement

# Route again every touched net
# The wires of every other net are noted first, to count the neighbours
# that the router moves.
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire getLength] [$wire count] [$wire length]]
}
set prints {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
    continue
  }
  dict set prints [$net getName] [wire_print $net]
}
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
record "legalizer moved [legalize] placed cells after antenna repair"
filler_placement [platform_setting FILL_CELLS]
global_connect
detailed_route -output_drc [file join [file dirname $::env(PATCH_REPORT)] patch_drc.rpt] -verbose 0
set antenna_nets [check_antennas]
record "antenna check after routing: $antenna_nets nets in violation"
set neighbours 0
dict for {net_name print} $prints {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [wire_print $net] ne $print} {
    incr neighbours
  }
}
record "$neighbours other nets changed by the router"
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

# List the added cells for the picture and the repair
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
