# Shared tie cells of tse

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Loads per tie cell and the widest group
# Liberty's fanout limit of 8 holds on tie nets too. A group wider than the
# span is split further, which keeps each tie net about as short as those
# that the router shares by itself.
set tie_fanout 8
set tie_span [expr {120 * $dbu}]

proc tie_groups {loads fanout span} {
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $fanout && $width + $height <= $span)} {
    return [list $loads]
  }

  # Cut across the longer side, into whole groups where there are enough
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  if {$count > $fanout} {
    set cut [expr {$fanout * ((($count + $fanout - 1) / $fanout) / 2)}]
  } else {
    set cut [expr {$count / 2}]
  }
  return [concat [tie_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
    [tie_groups [lrange $sorted $cut end] $fanout $span]]
}

# Find the tie cells
# A tie cell is a master whose only signal pin is an output.
set macros {}
array unset tie_output
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set name [$master getName]
  if {![info exists tie_output($name)]} {
    set outputs {}
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      } else {
        incr inputs
      }
    }
    set tie_output($name) [expr {[llength $outputs] == 1 && $inputs == 0 ? [lindex $outputs 0] : ""}]
  }
}

# Take every load off its tie cell
# Ties that drive a port keep it, and ties or nets under dont_touch stay.
array unset loads
set before 0
set removed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists tie_output($name)] || $tie_output($name) eq "" || [$inst isDoNotTouch]} {
    continue
  }
  incr before
  set net [[$inst findITerm $tie_output($name)] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
    incr removed
    continue
  }
  if {[$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      $iterm disconnect
      lappend loads($name) [list $iterm $x $y]
    }
  }
  if {![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "ties: [expr {$before - $removed}] of $before tie cells kept for ports or dont_touch"

# Give each group one tie cell at its centre
# A centre that falls on a macro moves just past the macro's nearest edge, and
# detailed placement then finds the cell a site. The new cells and nets are
# set dont_touch, because the repair after placement would otherwise part
# the groups again, down to one tie cell for each pin of a macro.
set core [$block getCoreArea]
set index 0
set after 0
foreach name [lsort [array names loads]] {
  set master [[ord::get_db] findMaster $name]
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  set groups [tie_groups $loads($name) $tie_fanout $tie_span]
  set widest 0
  foreach group $groups {
    # Keep instance and net names apart, since Verilog gives both one namespace
    while {[$block findInst tie_share_$index] ne "NULL" || [$block findNet tie_share_$index] ne "NULL"
        || [$block findInst tie_share_net_$index] ne "NULL" || [$block findNet tie_share_net_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master tie_share_$index]
    set net [odb::dbNet_create $block tie_share_net_$index]
    [$inst findITerm $tie_output($name)] connect $net
    set sum_x 0
    set sum_y 0
    set xs {}
    set ys {}
    foreach load $group {
      lassign $load iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set widest [expr {max($widest, $span)}]

    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    foreach box $macros {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min - $half_width && $x < $x_max + $half_width && $y > $y_min - $half_height && $y < $y_max + $half_height} {
        set moves [list \
          [list [expr {$x - $x_min + $half_width}] [expr {$x_min - $half_width}] $y] \
          [list [expr {$x_max + $half_width - $x}] [expr {$x_max + $half_width}] $y] \
          [list [expr {$y - $y_min + $half_height}] $x [expr {$y_min - $half_height}]] \
          [list [expr {$y_max + $half_height - $y}] $x [expr {$y_max + $half_height}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      }
    }
    set x [expr {min(max($x, [$core xMin] + $half_width), [$core xMax] - $half_width)}]
    set y [expr {min(max($y, [$core yMin] + $half_height), [$core yMax] - $half_height)}]
    $inst setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr index
    incr after
  }
  puts [format "  %-14s %5d loads on %4d tie cells, widest group %.1f um" $name \
    [llength $loads($name)] [llength $groups] [expr {double($widest) / $dbu}]]
}
global_connect
puts "ties: $before tie cells before, [expr {$before - $removed + $after}] after"
