# Scan chains of tse

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains by clock
# Chains 0 to 6 run on clk and chain 7 on pclk, so that no chain crosses a
# clock and none needs a lockup latch.
set chain_clocks {clk clk clk clk clk clk clk pclk}
set first_stage_pattern *stage1*

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the scan ports
array unset port
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [plain [$bterm getName]] -> direction chain]} {
    set port($direction,$chain) $bterm
  }
}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  foreach direction {in out} {
    if {![info exists port($direction,$chain)]} {
      error "scan: no port scan_$direction\[$chain\]"
    }
    if {[[lindex [$port($direction,$chain) getBPins] 0] getPlacementStatus] in {NONE UNPLACED}} {
      error "scan: port scan_$direction\[$chain\] has no place"
    }
  }
}

# Trace a clock pin back to its port
# The trace passes buffers, inverters and clock gates, and counts the
# inversions on the way. A gate is passed through its clock pin, which
# Liberty marks and the kit names CLK.
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [plain [$bterm getName]] $inverted]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set inputs {}
    set clock_input {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
        set mterm [$candidate getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          set clock_input $candidate
        }
      }
    }
    if {$clock_input ne {}} {
      set iterm $clock_input
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {[llength $cell] && [get_property [lindex $cell 0] is_inverter]} {
        set inverted [expr {!$inverted}]
      }
    } else {
      return {}
    }
  }
  return {}
}

# Sort the scan flops by clock
# The registers behind one clock gate of synthesis share a leaf of the clock
# tree, and registers on different leaves can differ in clock arrival by a
# few hundred ps at the fast corner, which the hold repair pays for with
# delay cells on the scan path. Each gate's registers therefore follow each
# other on the chain, as one item of the snake at their centre.
array unset flops
array unset falling
array unset chain_order
array unset ::scan_gate_of
set gate_pattern clockgate*
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "scan: [plain [$inst getName]] has no place; the chains are stitched after global placement"
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq {}} {
    error "scan: the clock of [plain [$inst getName]] leads to no port"
  }
  lassign $source clock inverted
  if {$clock ni $chain_clocks} {
    error "scan: [plain [$inst getName]] runs on $clock, which has no chain"
  }
  lassign [center $inst] x y
  lappend flops($clock) [list $inst $x $y]
  set falling($inst) $inverted

  # Note the clock gate of synthesis in front of the flop
  set clock_net [[$inst findITerm CLK] getNet]
  foreach candidate [$clock_net getITerms] {
    if {[$candidate isOutputSignal] && [string match $gate_pattern [[$candidate getInst] getName]]} {
      set ::scan_gate_of($inst) [[$candidate getInst] getName]
    }
  }
}

# Order a share of flops into a snake
# The snake runs east and back west in an even number of lanes, so that it
# starts and ends at the west edge, where the scan ports are.
proc snake {flops lanes from_top} {
  set count [llength $flops]
  set by_y [lsort -integer -index 2 $flops]
  if {$from_top} {
    set by_y [lreverse $by_y]
  }
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set share [lrange $by_y [expr {$lane * $count / $lanes}] [expr {($lane + 1) * $count / $lanes - 1}]]
    set share [lsort -integer -index 1 $share]
    if {$lane % 2} {
      set share [lreverse $share]
    }
    lappend order {*}$share
  }
  return $order
}

proc path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
  }
  return $length
}

# Join the flops of one gate into one item at their centre
# An item's first element is a flop, or a list of the gate's flops from
# west to east. Flops without a gate of synthesis stay as they are.
proc gate_items {part} {
  upvar #0 scan_gate_of gate_of
  set items {}
  array set members {}
  foreach item $part {
    set inst [lindex $item 0]
    if {[info exists gate_of($inst)]} {
      lappend members($gate_of($inst)) $item
    } else {
      lappend items $item
    }
  }
  foreach gate [lsort [array names members]] {
    set group [lsort -integer -index 1 $members($gate)]
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set count [llength $group]
    lappend items [list [lmap item $group {lindex $item 0}] [expr {$x / $count}] [expr {$y / $count}]]
  }
  return $items
}

proc items_to_flops {points} {
  set order {}
  foreach item $points {
    lappend order {*}[lindex $item 0]
  }
  return $order
}

# Split each clock's flops into horizontal shares of equal count
# The lowest share goes to the chain whose scan input sits lowest.
foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all -exact $chain_clocks $clock]
  if {![info exists flops($clock)]} {
    error "scan: no flop runs on $clock"
  }
  set by_y [lsort -integer -index 2 $flops($clock)]
  set count [llength $by_y]
  set by_port {}
  foreach chain $chains {
    lappend by_port [list $chain [lindex [center $port(in,$chain)] 1]]
  }
  set share 0
  foreach item [lsort -integer -index 1 $by_port] {
    set chain [lindex $item 0]
    set part [lrange $by_y [expr {$share * $count / [llength $chains]}] [expr {($share + 1) * $count / [llength $chains] - 1}]]
    set from_top [expr {[lindex [center $port(in,$chain)] 1] > [lindex [center $port(out,$chain)] 1]}]

    # Try snakes of 2 to 16 lanes and keep the shortest
    set part [gate_items $part]
    set start [list $port(in,$chain) {*}[center $port(in,$chain)]]
    set end [list $port(out,$chain) {*}[center $port(out,$chain)]]
    set best {}
    for {set lanes 2} {$lanes <= 16} {incr lanes 2} {
      set points [snake $part $lanes $from_top]
      set length [path_length [list $start {*}$points $end]]
      if {$best eq {} || $length < $best} {
        set best $length
        set order [items_to_flops $points]
      }
    }

    if {![llength $order]} {
      error "scan: chain $chain gets no flops"
    }

    # Put falling-edge flops at the head
    set head {}
    set tail {}
    foreach inst $order {
      if {$falling($inst)} {
        lappend head $inst
      } else {
        lappend tail $inst
      }
    }
    set order [concat $head $tail]

    # Keep a synchronizer's first stage off the chain end
    # Its output would reach the scan port directly, which the crossing
    # checks reject. The nearest other flop takes its place.
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match $first_stage_pattern [plain [[lindex $order $index] getName]]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
      set moved [lindex $order $last]
      set order [lreplace $order $last $last [lindex $order $index]]
      set order [lreplace $order $index $index $moved]
    }
    set chain_order($chain) $order
    incr share
  }
}

# Remove cells that drive nothing any more
proc drop_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set used 1
      } else {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach input [lsort -unique $inputs] {
        drop_dangling $input
      }
    }
  }
}

# Stitch
# Each flop's scan data takes the output of the one before, so a functional
# net also carries the chain. The last output drives the scan port.
puts "scan: stitched chains"
foreach chain [lsort -integer [array names chain_order]] {
  set previous [$port(in,$chain) getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$port(in,$chain) getName]]
    $port(in,$chain) connect $previous
  }
  set length 0
  lassign [center $port(in,$chain)] last_x last_y
  foreach inst $chain_order($chain) {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_${chain}_[llength [$block getNets]]]
      $output connect $previous
    }
    lassign [center $inst] x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
  }
  set old [$port(out,$chain) getNet]
  if {$old ne "NULL"} {
    $port(out,$chain) disconnect
    drop_dangling $old
  }
  $port(out,$chain) connect $previous
  lassign [center $port(out,$chain)] x y
  set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
  puts [format "  chain %d on %-4s %5d flops, %6.1f mm, %s to %s" $chain [lindex $chain_clocks $chain] \
    [llength $chain_order($chain)] [expr {double($length) / $dbu / 1000}] \
    [plain [[lindex $chain_order($chain) 0] getName]] [plain [[lindex $chain_order($chain) end] getName]]]
}

# Buffer the scan ports
# The ports were still constant or unread when the flow buffered its ports,
# so without this the chain ends would meet the ports directly. Each port
# gets a buffer beside its pin, which detailed placement legalizes.
set port_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
foreach name [lsort [array names port]] {
  set bterm $port($name)
  set net [$bterm getNet]
  lassign [center $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  set label [string map {( _ , _ ) {}} scan_port_$name]
  set buffer [odb::dbInst_create $block $port_master ${label}_buf]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${label}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
}
puts "scan: [array size port] scan ports buffered"

# Share the tie cells
source [file join [file dirname [info script]] tie_share.tcl]
