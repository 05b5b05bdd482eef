# Floorplan check of tse

package require json

set root [file normalize [file join [file dirname [info script]] ..]]
set passed 0
set failed 0

proc judge {ok text} {
  global passed failed
  if {$ok} {
    puts "ok    $text"
    incr passed
  } else {
    puts "FAIL  $text"
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    judge 0 "$name is set"
    finish
  }
  return $::env($name)
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Targets of the plan
# The outline was sized for 52% at RTL freeze and is fixed since, so a later
# netlist may fill it less but never more. Placement sizes cells and merges
# tie cells, which moved the figure by up to 0.7 point on the netlists tried,
# and one point allows for that. Whole rows put the
# aspect within 0.5% of 4. A pin gap must hold up to 134 pins two Metal2
# tracks apart, 129 um, and the macro spacing of 15 um is rounded to sites.
set target_utilization 52.0
set utilization_tolerance 1.0
set frozen_die {0 0 3874.08 997.92}
set frozen_core {17.76 18.90 3856.32 979.02}
set target_aspect 4.0
set aspect_tolerance 0.01
set core_margin 17.5
set least_gap 140.0
set least_spacing 14.5
set least_keepout 10.0
set clock_reach 15.0
set routing_layers {Metal1 Metal5}
set north_row {u_hist0 u_hist2 u_replica u_hist1 u_hist3 u_beam_along}
set south_row {u_ring u_work u_refgain u_beam_athwart}
set narrow_north_row {u_hist0 u_hist2 u_replica u_hist1 u_hist3}
set narrow_south_row {u_ring u_work u_beam_along u_beam_athwart}
set chain_clocks {clk clk clk clk clk clk clk pclk}
set first_stage_pattern *stage1*
set max_fanout 8

# Read the flow settings
set config_file [file join $root flow config.mk]
set settings_file [file join $root flow tech settings.tcl]
if {[info exists ::env(FLOORPLAN_CONFIG)]} {
  set config_file $::env(FLOORPLAN_CONFIG)
}
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  set settings_file $::env(FLOORPLAN_SETTINGS)
}
set config {}
if {[file exists $config_file]} {
  set handle [open $config_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set config $name $value
    }
  }
  close $handle
}
set settings [interp create -safe]
if {[file exists $settings_file]} {
  set handle [open $settings_file]
  $settings eval [read $handle]
  close $handle
}

puts "Settings"
foreach {name wanted} [list DIE_AREA $frozen_die CORE_AREA $frozen_core] {
  set value [expr {[dict exists $config $name] ? [dict get $config $name] : "unset"}]
  set same [expr {[llength $value] == 4}]
  foreach have $value want $wanted {
    set same [expr {$same && [string is double -strict $have] && abs($have - $want) < 1e-6}]
  }
  judge $same "$name is $value, frozen $wanted"
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} wanted $routing_layers {
  set variable [string tolower [string range $name 0 2]]_routing_layer
  if {[dict exists $config $name]} {
    set value [dict get $config $name]
  } elseif {[$settings eval info exists $variable]} {
    set value [$settings eval set $variable]
  } else {
    set value unset
  }
  judge [expr {$value eq $wanted}] "$name is $value, plan $wanted"
}

# Read the layout
if {![info exists ::env(FLOORPLAN_DEF)]} {
  puts "Set FLOORPLAN_DEF to a DEF from after the scan chains are stitched."
  puts "FLOORPLAN_CONFIG and FLOORPLAN_SETTINGS may name other flow settings."
}
set def [setting FLOORPLAN_DEF]
set kit [file join [setting FLOW_HOME] platforms ihp-sg13g2]
set sram [file join [setting PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_sram lef]
set handle [open [file join $root design.json]]
set design [json::json2dict [read $handle]]
close $handle
read_lef [file join $kit lef sg13g2_tech.lef]
read_lef [file join $kit lef sg13g2_stdcell.lef]
foreach macro [dict get $design macros] {
  set lef [file join $kit lef $macro.lef]
  if {![file exists $lef]} {
    set lef [file join $sram $macro.lef]
  }
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# Outline
puts "Outline"
set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set same 1
foreach have $outline want [concat $frozen_die $frozen_core] {
  set same [expr {$same && abs($have - $want) < 0.005}]
}
judge $same "die and core $outline um are the frozen outline"
set aspect [expr {double($core_width) / $core_height}]
judge [expr {abs($aspect / $target_aspect - 1) <= $aspect_tolerance}] \
  "core [um $core_width] x [um $core_height] um is [format %.3f $aspect] to 1, plan $target_aspect within [expr {100 * $aspect_tolerance}]%"
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
judge [expr {[tcl::mathfunc::min {*}$margins] >= round($core_margin * $dbu)}] \
  "die margins [lmap margin $margins {um $margin}] um, at least $core_margin"

# Utilization
# Buffers and delay cells are left out, because placement repair adds them
# after the floorplan was sized, and physical cells have no logic.
set cell_area 0.0
set macro_area 0.0
set flow_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^sg13g2_(buf|dlygate|fill|decap|antenna)} [$master getName]]} {
    set flow_area [expr {$flow_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double($core_width) * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "      buffers, delay and physical cells: [format %.2f [expr {100.0 * $flow_area / $core_area}]]% on top"
judge [expr {$utilization <= $target_utilization + $utilization_tolerance}] \
  "utilization of cells and macros [format %.2f $utilization]%, at most the frozen outline's $target_utilization + $utilization_tolerance"

# Macros
puts "Macros"
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}(\[./\]|\$)" [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Tell which way the signal pins of a placed macro face
proc pin_side {inst} {
  set master [$inst getMaster]
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {$low eq "" || [$shape yMin] < $low} {
          set low [$shape yMin]
        }
        if {$high eq "" || [$shape yMax] > $high} {
          set high [$shape yMax]
        }
      }
    }
  }
  if {$low eq ""} {
    return none
  }
  if {$high <= $::dbu} {
    set edge bottom
  } elseif {$low >= [$master getHeight] - $::dbu} {
    set edge top
  } else {
    return elsewhere
  }
  switch [$inst getOrient] {
    R0 - MY {
      return [expr {$edge eq "bottom" ? "south" : "north"}]
    }
    MX - R180 {
      return [expr {$edge eq "bottom" ? "north" : "south"}]
    }
  }
  return sideways
}

set macros {}
foreach name [lsort -unique [concat $north_row $south_row]] {
  set found [find_macro $name]
  judge [expr {[llength $found] == 1}] "$name is one macro"
  if {[llength $found] == 1} {
    set macro_inst($name) [lindex $found 0]
    lappend macros $name
  }
}

set north {}
set south {}
set band {}
foreach name $macros {
  set box [$macro_inst($name) getBBox]
  if {[$box yMax] == [$core yMax]} {
    lappend north [list $name [$box xMin]]
  } elseif {[$box yMin] == [$core yMin]} {
    lappend south [list $name [$box xMin]]
  } else {
    lappend band [list $name [$box xMin]]
  }
}
set north [lmap item [lsort -integer -index 1 $north] {lindex $item 0}]
set south [lmap item [lsort -integer -index 1 $south] {lindex $item 0}]
set band [lmap item $band {lindex $item 0}]
set arrangement ""
if {$north eq $north_row && $south eq $south_row && $band eq {}} {
  set arrangement "full north row"
} elseif {$north eq $narrow_north_row && $south eq $narrow_south_row && $band eq {u_refgain}} {
  set arrangement "u_refgain in the band"
}
judge [expr {$arrangement ne ""}] "rows west to east: north {$north}, south {$south}, band {$band} ($arrangement)"

foreach {side row facing} [list north $north south south $south north band $band south] {
  set previous ""
  foreach name $row {
    set inst $macro_inst($name)
    set pins [pin_side $inst]
    judge [expr {$pins eq $facing}] "$name [$inst getOrient] has its pins facing $pins, toward the band $facing"
    if {$previous ne ""} {
      set space [expr {[[$inst getBBox] xMin] - [[$macro_inst($previous) getBBox] xMax]}]
      if {($previous eq "u_replica" && $name eq "u_hist1") || ($previous eq "u_ring" && $name eq "u_work")} {
        judge [expr {$space >= round($least_gap * $dbu)}] "pin gap $previous to $name [um $space] um, at least $least_gap"
        set gap($side) [list [[$macro_inst($previous) getBBox] xMax] [[$inst getBBox] xMin]]
      } else {
        judge [expr {$space >= round($least_spacing * $dbu)}] "space $previous to $name [um $space] um, at least $least_spacing"
      }
    }
    set previous $name
  }
}
foreach name $band {
  set space [expr {[$core xMax] - [[$macro_inst($name) getBBox] xMax]}]
  judge [expr {$space <= $dbu}] "$name [um $space] um from the east core edge"
}

# Keep-outs
# A hard placement blockage must cover each macro and the core around it to
# the least keep-out, and no cell may stand there.
puts "Keep-outs"
foreach name $macros {
  set box [$macro_inst($name) getBBox]
  set reach [expr {round($least_keepout * $dbu)}]
  set x1 [expr {max([$core xMin], [$box xMin] - $reach)}]
  set y1 [expr {max([$core yMin], [$box yMin] - $reach)}]
  set x2 [expr {min([$core xMax], [$box xMax] + $reach)}]
  set y2 [expr {min([$core yMax], [$box yMax] + $reach)}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr intruders
    }
  }
  judge [expr {$covered && !$intruders}] "$name keep-out of $least_keepout um: [expr {$covered ? "blocked" : "not blocked"}], $intruders cells inside"
}

# Pins
puts "Pins"
set north_bottom [$core yMax]
set south_top [$core yMin]
foreach name $north {
  set north_bottom [expr {min($north_bottom, [[$macro_inst($name) getBBox] yMin])}]
}
foreach name $south {
  set south_top [expr {max($south_top, [[$macro_inst($name) getBBox] yMax])}]
}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer Metal2] getRoutingLevel]
set highest [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]
set south_end [$core xMin]
foreach name $south {
  set south_end [expr {max($south_end, [[$macro_inst($name) getBBox] xMax])}]
}
foreach side {north south east_south west} {
  set count($side) 0
  set strays($side) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$bterm getName]]
  if {[regexp {^(clk|rst_n|in_valid|in_ping|in_data\[\d+\])$} $name]} {
    set side north
  } elseif {[regexp {^ang_} $name]} {
    set side south
  } elseif {[regexp {^tgt_} $name]} {
    set side east_south
  } else {
    set side west
  }
  incr count($side)
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] in {NONE UNPLACED}} {
    lappend strays($side) $name
    continue
  }
  set box [$bpin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set level [[[lindex [$bpin getBoxes] 0] getTechLayer] getRoutingLevel]
  switch $side {
    north {
      set ok [expr {[$box yMax] == [$die yMax] && [info exists gap(north)] && $x > [lindex $gap(north) 0] && $x < [lindex $gap(north) 1]}]
    }
    south {
      set ok [expr {[$box yMin] == [$die yMin] && [info exists gap(south)] && $x > [lindex $gap(south) 0] && $x < [lindex $gap(south) 1]}]
    }
    east_south {
      set ok [expr {[$box yMin] == [$die yMin] && $x > $south_end && $x < [$core xMax]}]
    }
    west {
      set ok [expr {[$box xMin] == [$die xMin] && $y > $south_top && $y < $north_bottom}]
    }
  }
  if {!$ok || $level < $lowest || $level > $highest} {
    lappend strays($side) $name
  }
  if {$name eq "clk"} {
    set clock_x $x
  }
}
foreach {side text} {
  north "sample input, clk and rst_n pins in the north gap"
  south "angle stream pins in the south gap"
  east_south "target stream pins on the south edge east of the south row"
  west "APB and scan pins on the west edge between the rows"
} {
  set off [expr {[llength $strays($side)] ? ", off: [lrange $strays($side) 0 3]" : ""}]
  judge [expr {$count($side) && ![llength $strays($side)]}] "$count($side) $text$off"
}
if {[info exists clock_x] && [info exists gap(north)]} {
  set middle [expr {([lindex $gap(north) 0] + [lindex $gap(north) 1]) / 2}]
  judge [expr {abs($clock_x - $middle) <= round($clock_reach * $dbu)}] "clk [um [expr {abs($clock_x - $middle)}]] um from the middle of the north gap, at most $clock_reach"
} else {
  judge 0 "clk in the north gap"
}

# Scan chains
puts "Scan chains"
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc is_plain_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm SCD] eq "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

proc single_input {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

# Follow a net through buffers to the scan inputs and ports that it feeds
proc scan_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [plain [$bterm getName]]]} {
      lappend sinks [list port [plain [$bterm getName]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend sinks [list flop $inst]
    } elseif {![is_scan_flop $inst] && [llength [set pair [single_input $inst]]]} {
      lappend sinks {*}[scan_sinks [[lindex $pair 1] getNet]]
    }
  }
  return $sinks
}

# Follow an input pin back through buffers and clock gates to its port
# A DEF gives no pin its clock use, so a gate's clock input is known by name.
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [plain [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach candidate [$driver getITerms] {
      set mterm [$candidate getMTerm]
      if {[$candidate isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK")} {
        set next $candidate
      }
    }
    if {$next eq "" && [llength [set pair [single_input $driver]]]} {
      set next [lindex $pair 0]
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

set scan_flops {}
set plain_flops 0
set enable_strays 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
    if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
      incr enable_strays
    }
  } elseif {[is_plain_flop $inst]} {
    incr plain_flops
  }
}
judge [expr {[llength $scan_flops] && !$plain_flops}] "[llength $scan_flops] scan flops, $plain_flops flops left without scan"
judge [expr {!$enable_strays}] "scan enable of every scan flop from scan_en, $enable_strays elsewhere"

# Walk the scan enable tree
# Each of its nets must keep to the kit's fanout limit.
set level 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] && $level < 64} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {![is_scan_flop $inst] && [llength [set pair [single_input $inst]]] && [[lindex $pair 1] getNet] ne "NULL"} {
        lappend next [[lindex $pair 1] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr level
}
judge [expr {$widest <= $max_fanout}] "scan_en tree of $level levels, at most $widest loads a net, limit $max_fanout"

foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [plain [$bterm getName]] -> direction chain]} {
    set scan_port($direction,$chain) $bterm
  }
}
set chained 0
set chain_count 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set wanted [lindex $chain_clocks $chain]
  if {![info exists scan_port(in,$chain)] || ![info exists scan_port(out,$chain)]} {
    judge 0 "chain $chain has ports scan_in\[$chain\] and scan_out\[$chain\]"
    continue
  }
  incr chain_count
  set net [$scan_port(in,$chain) getNet]
  set length 0
  set clocks {}
  set last ""
  set ending ""
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set ending "[llength $sinks] scan loads after [expr {$last eq "" ? "the scan input" : [plain [$last getName]]}]"
      break
    }
    lassign [lindex $sinks 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        set ending "reaches $item"
      }
      break
    }
    if {[info exists visited($item)]} {
      set ending "meets [plain [$item getName]] again"
      break
    }
    set visited($item) $chain
    incr length
    lappend clocks [source_port [$item findITerm CLK]]
    set last $item
    set net [[$item findITerm Q] getNet]
  }
  set chain_length($chain) $length
  incr chained $length
  set clocks [lsort -unique $clocks]
  judge [expr {$ending eq "" && $length}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops[expr {$ending eq "" ? "" : ", $ending"}]"
  judge [expr {$clocks eq [list $wanted]}] "chain $chain on {$clocks}, plan $wanted"
  if {$last ne ""} {
    judge [expr {![string match $first_stage_pattern [plain [$last getName]]]}] "chain $chain ends on [plain [$last getName]], no synchronizer first stage"
  }
}
judge [expr {$chain_count == [llength $chain_clocks]}] "$chain_count chains, plan [llength $chain_clocks]"
judge [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops on the chains"
foreach clock [lsort -unique $chain_clocks] {
  set lengths {}
  foreach chain [lsearch -all -exact $chain_clocks $clock] {
    if {[info exists chain_length($chain)]} {
      lappend lengths $chain_length($chain)
    }
  }
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    judge [expr {$spread <= 1}] "chains on $clock hold {$lengths} flops, within 1 of each other"
  }
}

finish
