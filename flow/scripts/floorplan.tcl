# Floorplan of tse

source [file join [file dirname [info script]] scan_cells.tcl]

foreach name {PLACE_SITE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "floorplan: $name is not set"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Site and row pitch
set site NULL
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
if {$site eq "NULL"} {
  error "floorplan: no site $::env(PLACE_SITE)"
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Sum the cell and macro areas
# The flow removes the synthesis buffers after this script and swaps every
# flop for its scan twin before the grid, so the core is sized for the cells
# that are left after both.
set remove_buffers [expr {[info exists ::env(REMOVE_ABC_BUFFERS)] && $::env(REMOVE_ABC_BUFFERS)}]
set cell_area 0.0
set cell_count 0
set buffer_area 0.0
set buffer_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$master getName]
  if {![info exists is_buffer($name)]} {
    set cell [get_lib_cells -quiet */$name]
    set is_buffer($name) [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
  }
  if {$remove_buffers && $is_buffer($name) && ![$inst isDoNotTouch]} {
    set buffer_area [expr {$buffer_area + $area}]
    incr buffer_count
  }
}

# Count the tie cells to come
# Unless told not to, the flow gives every pin held by a tie cell a tie cell
# of its own, after this script.
set tie_area 0.0
set tie_count 0
if {!([info exists ::env(SKIP_REPAIR_TIE_FANOUT)] && $::env(SKIP_REPAIR_TIE_FANOUT))} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach sink [[$iterm getNet] getITerms] {
          incr loads [$sink isInputSignal]
        }
        incr loads [llength [[$iterm getNet] getBTerms]]
      }
    }
    incr tie_count [expr {$loads - 1}]
    set tie_area [expr {$tie_area + ($loads - 1) * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set swap_area 0.0
set flops [scan_flops]
foreach inst $flops {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  set swap_area [expr {$swap_area + double([$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]) / $dbu / $dbu}]
}

# Report the utilization of the frozen outline
# The die and core were fixed at RTL freeze and come from DIE_AREA and
# CORE_AREA, so the cell area only sets the utilization here.
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set total_area [expr {$cell_area - $buffer_area + $tie_area + $swap_area + $macro_area}]
set final_utilization [expr {100.0 * $total_area * $dbu * $dbu / (double($core_width) * $core_height)}]

puts "floorplan: outline"
puts [format "  %-28s %8d %14.1f um2" "cells" $cell_count $cell_area]
puts [format "  %-28s %8d %14.1f um2" "synthesis buffers removed" $buffer_count -$buffer_area]
puts [format "  %-28s %8d %14.1f um2" "tie cells added" $tie_count $tie_area]
puts [format "  %-28s %8d %14.1f um2" "flops swapped to scan" [llength $flops] $swap_area]
puts [format "  %-28s %8d %14.1f um2" "macros" $macro_count $macro_area]
puts [format "  %-28s %8s %14.1f um2" "total" "" $total_area]
set die [$block getDieArea]
puts "  core [um $core_width] x [um $core_height] um, [format %.3f [expr {double($core_width) / $core_height}]] to 1, utilization [format %.2f $final_utilization]%"
puts "  die [um [expr {[$die xMax] - [$die xMin]}]] x [um [expr {[$die yMax] - [$die yMin]}]] um"

# Macro rows, west to east
# Each row lines a core edge with its pins toward the logic band between the
# rows. The gap in each row holds the pins of that edge.
set north_row {u_hist0 u_hist2 u_replica gap u_hist1 u_hist3 u_beam_along}
set south_row {u_ring gap u_work u_refgain u_beam_athwart}
set band_macros {}

# Spacing, pin gap and keep-out
# A gap holds up to 134 pins two tracks apart. The keep-out leaves the router
# room for the 190 to 350 pins along an SRAM edge.
set gap [expr {round(150.0 * $dbu)}]
set spacing [expr {round(15.0 * $dbu)}]
set keepout [expr {round(20.0 * $dbu)}]

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}(\[./\]|\$)" [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
  }
  return [lindex $found 0]
}

proc row_width {row gap spacing} {
  set width 0
  set previous gap
  foreach name $row {
    if {$name eq "gap"} {
      incr width $gap
    } else {
      if {$previous ne "gap"} {
        incr width $spacing
      }
      incr width [[[find_macro $name] getMaster] getWidth]
    }
    set previous $name
  }
  return $width
}

# Check that each row fits
# If the core is too narrow for the north row, u_beam_along takes the place
# of u_refgain in the south row, and u_refgain moves into the band at the
# east end.
set core_width [expr {$core_ux - $core_lx}]
set north_width [row_width $north_row $gap $spacing]
set south_width [row_width $south_row $gap $spacing]
puts "floorplan: core [um $core_width] um wide, north row [um $north_width] um, south row [um $south_width] um"
if {$north_width > $core_width || $south_width > $core_width} {
  set north_row [lsearch -all -inline -not -exact $north_row u_beam_along]
  set south_row [lreplace $south_row [lsearch -exact $south_row u_refgain] [lsearch -exact $south_row u_refgain] u_beam_along]
  set band_macros {u_refgain}
  set north_width [row_width $north_row $gap $spacing]
  set south_width [row_width $south_row $gap $spacing]
  set band_width [[[find_macro u_refgain] getMaster] getWidth]
  puts "floorplan: rows too wide, u_refgain moves into the band: north row [um $north_width] um, south row [um $south_width] um"
  if {$north_width > $core_width || $south_width > $core_width || $band_width > $core_width} {
    error "floorplan: the macro rows do not fit a core [um $core_width] um wide in either arrangement"
  }
}

# Find the pin edge of each macro
# The orientation turns that edge toward the band: R0 keeps a bottom edge at
# the bottom, MX mirrors it to the top.
proc pin_edge {master} {
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$low eq "" || [$box yMin] < $low} {
          set low [$box yMin]
        }
        if {$high eq "" || [$box yMax] > $high} {
          set high [$box yMax]
        }
      }
    }
  }
  set reach [[ord::get_db_block] getDbUnitsPerMicron]
  if {$high <= $reach} {
    return bottom
  }
  if {$low >= [$master getHeight] - $reach} {
    return top
  }
  error "floorplan: the signal pins of [$master getName] are not on its top or bottom edge"
}

proc face {master toward} {
  set edge [pin_edge $master]
  if {($edge eq "bottom") == ($toward eq "south")} {
    return R0
  }
  return MX
}

proc place_macro_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "floorplan: [plain [$inst getName]] landed at [um [$box xMin]] [um [$box yMin]]"
  }
  set edge [pin_edge [$inst getMaster]]
  if {($edge eq "bottom") == ($orientation eq "R0")} {
    set facing south
  } else {
    set facing north
  }
  puts "  [format %-16s [lindex [split [plain [$inst getName]] ./] 0]] [format %-32s [[$inst getMaster] getName]] $orientation at [um $x] [um $y], pins face $facing"
}

# Place the rows
puts "floorplan: macros"
set placed {}
foreach {side row toward} [list north $north_row south south $south_row north] {
  set x $core_lx
  set previous gap
  foreach name $row {
    if {$name eq "gap"} {
      set gaps($side) [list $x [expr {$x + $gap}]]
      set x [expr {$x + $gap}]
      set previous gap
      continue
    }
    if {$previous ne "gap"} {
      set x [expr {$x + $spacing}]
    }
    set x [expr {$core_lx + (($x - $core_lx + $site_width - 1) / $site_width) * $site_width}]
    set inst [find_macro $name]
    set master [$inst getMaster]
    if {$toward eq "south"} {
      set y [expr {$core_uy - [$master getHeight]}]
    } else {
      set y $core_ly
    }
    place_macro_at $inst $x $y [face $master $toward]
    lappend placed $inst
    set x [expr {$x + [$master getWidth]}]
    set previous $name
  }
}

# Place u_refgain at the east end of the band if the rows left it out
set north_bottom $core_uy
set south_top $core_ly
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box yMax] == $core_uy && [$box yMin] < $north_bottom} {
    set north_bottom [$box yMin]
  }
  if {[$box yMin] == $core_ly && [$box yMax] > $south_top} {
    set south_top [$box yMax]
  }
}
# Its top stays two keep-outs and a spacing below the north row, so that
# the north row's pins above it keep a channel.
foreach name $band_macros {
  set inst [find_macro $name]
  set master [$inst getMaster]
  set x [expr {$core_lx + (($core_ux - $core_lx - [$master getWidth]) / $site_width) * $site_width}]
  set y [expr {$north_bottom - 2 * $keepout - $spacing - [$master getHeight]}]
  if {$y - $keepout < $south_top + $keepout} {
    error "floorplan: no room for $name in the band"
  }
  place_macro_at $inst $x $y [face $master south]
  lappend placed $inst
}

# Keep cells away from the macros
# The keep-out covers the space between neighbours in a row and gives the
# router room to reach the pins. The rows are cut back to it as well, because
# the SRAMs block Metal1 up to their edges, where the rails would touch them.
cut_rows -halo_width_x [um $keepout] -halo_width_y [um $keepout]
foreach inst $placed {
  set box [$inst getBBox]
  set x1 [expr {max($core_lx, [$box xMin] - $keepout)}]
  set y1 [expr {max($core_ly, [$box yMin] - $keepout)}]
  set x2 [expr {min($core_ux, [$box xMax] + $keepout)}]
  set y2 [expr {min($core_uy, [$box yMax] + $keepout)}]
  create_blockage -region [list [um $x1] [um $y1] [um $x2] [um $y2]] -inst [$inst getName]
}

# Sort the ports by edge
set north_ports {}
set angle_ports {}
set target_ports {}
set west_ports {}
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$bterm getName]]
  if {[regexp {^(rst_n|in_valid|in_ping|in_data\[\d+\])$} $name]} {
    lappend north_ports [$bterm getName]
  } elseif {[regexp {^ang_} $name]} {
    lappend angle_ports [$bterm getName]
  } elseif {[regexp {^tgt_} $name]} {
    lappend target_ports [$bterm getName]
  } elseif {[regexp {^(pclk|presetn|psel|penable|pwrite|pready|pslverr|scan_en|scan_mode|(paddr|pwdata|prdata)\[\d+\])$} $name]} {
    lappend west_ports [$bterm getName]
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    set scan_port($direction,$chain) [$bterm getName]
    lappend scan_ports $chain
  } elseif {$name ne "clk"} {
    error "floorplan: port $name has no edge"
  }
}

set die [$block getDieArea]

# Pick the pin layers
# The platform names them for the pin placement step. This step does not see
# those settings, so the same layers are found here: the lowest vertical and
# horizontal routing layers above the rails.
set pin_layer(VERTICAL) ""
set pin_layer(HORIZONTAL) ""
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}
foreach layer [lrange $routing_layers 1 end] {
  if {$pin_layer([$layer getDirection]) eq ""} {
    set pin_layer([$layer getDirection]) [$layer getName]
  }
}
foreach {direction name} {VERTICAL IO_PLACER_V HORIZONTAL IO_PLACER_H} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set pin_layer($direction) $::env($name)
  }
}
puts "floorplan: pins on $pin_layer(VERTICAL) and $pin_layer(HORIZONTAL)"

set north_gap $gaps(north)
set south_gap $gaps(south)
set pin_margin [expr {round(5.0 * $dbu)}]
set band_low [expr {$south_top + $keepout}]
set band_high [expr {$north_bottom - $keepout}]

# Place clk in the middle of the north gap
place_pin -pin_name clk -layer $pin_layer(VERTICAL) \
  -location [list [um [expr {([lindex $north_gap 0] + [lindex $north_gap 1]) / 2}]] [um [$die yMax]]] \
  -force_to_die_boundary

# Place each clk chain's scan pins at the height of its share of the band
# Chain 7, on pclk, stays with the APB pins.
set chains [lsort -integer -unique $scan_ports]
set clk_chains [lrange $chains 0 end-1]
set step [expr {($band_high - $band_low) / [llength $clk_chains]}]
foreach chain $clk_chains {
  set y [expr {$band_low + $step * $chain + $step / 2}]
  place_pin -pin_name $scan_port(in,$chain) -layer $pin_layer(HORIZONTAL) \
    -location [list [um [$die xMin]] [um [expr {$y - $pin_margin}]]] -force_to_die_boundary
  place_pin -pin_name $scan_port(out,$chain) -layer $pin_layer(HORIZONTAL) \
    -location [list [um [$die xMin]] [um [expr {$y + $pin_margin}]]] -force_to_die_boundary
}
lappend west_ports $scan_port(in,[lindex $chains end]) $scan_port(out,[lindex $chains end])

# Place the other pins in their stretch of edge
set_io_pin_constraint -pin_names $north_ports \
  -region top:[um [expr {[lindex $north_gap 0] + $pin_margin}]]-[um [expr {[lindex $north_gap 1] - $pin_margin}]]
set_io_pin_constraint -pin_names $angle_ports \
  -region bottom:[um [expr {[lindex $south_gap 0] + $pin_margin}]]-[um [expr {[lindex $south_gap 1] - $pin_margin}]]

# Place the target stream east of the south row
# The correction reads u_refgain and both beam tables, which stand at the east
# end, so its output stream leaves there rather than through the south gap.
set south_end $core_lx
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box yMin] == $core_ly} {
    set south_end [expr {max($south_end, [$box xMax])}]
  }
}
set target_low [expr {$south_end + $keepout + $pin_margin}]
set target_high [expr {$core_ux - $pin_margin}]
if {$target_high - $target_low < [lindex $south_gap 1] - [lindex $south_gap 0] - 2 * $pin_margin} {
  error "floorplan: only [um [expr {$target_high - $target_low}]] um east of the south row for the target stream"
}
set_io_pin_constraint -pin_names $target_ports -region bottom:[um $target_low]-[um $target_high]
set_io_pin_constraint -pin_names $west_ports \
  -region left:[um $band_low]-[um $band_high]
place_pins -hor_layers $pin_layer(HORIZONTAL) -ver_layers $pin_layer(VERTICAL)

# Fix the pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      error "floorplan: port [plain [$bterm getName]] was not placed"
    }
    $bpin setPlacementStatus FIRM
  }
}
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
puts "floorplan: [llength [$block getBTerms]] pins placed, clk at x [um [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]] um, north gap [um [lindex $north_gap 0]] to [um [lindex $north_gap 1]] um, target stream [um $target_low] to [um $target_high] um"
