# Scan swap of tse

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan: no port scan_en"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap each flop for its scan twin
# The twin has two more pins, so the instance is made anew under the same
# name, with the same nets, and its enable on scan_en. The scan data pins
# stay open until the chains are stitched after placement.
set flops [scan_flops]
array unset count
set area_before 0
set area_after 0
foreach inst $flops {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  set name [$inst getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set orientation [$inst getOrient]
  lassign [$inst getLocation] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  incr count([$master getName]->[$twin getName])
  incr area_before [expr {[$master getWidth] * [$master getHeight]}]
  incr area_after [expr {[$twin getWidth] * [$twin getHeight]}]

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $inst
  }
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  if {$status ni {NONE UNPLACED}} {
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}

# Open every clock gate in shift
# Synthesis may tie the test input of the clock gates that it adds; shift has
# to reach the registers behind them, so each gate's test input goes to
# scan_en like the gates of the RTL.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend gates $inst
  }
}
set gates_moved 0
set ties_removed 0
foreach inst $gates {
  set test_pin [$inst findITerm SCE]
  set old_net [$test_pin getNet]
  if {$old_net eq $enable_net} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $enable_net
  incr gates_moved

  # Remove the tie cell that drove only this pin
  if {$old_net eq "NULL" || [llength [$old_net getBTerms]]} {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr ties_removed
    }
    odb::dbNet_destroy $old_net
  }
}
puts "scan: $gates_moved clock gates' test inputs moved to scan_en, $ties_removed tie cells removed"

# Check that no flop is left
set left [llength [scan_flops]]
if {$left} {
  error "scan: $left flops still have no scan input"
}

set dbu [$block getDbUnitsPerMicron]
puts "scan: [llength $flops] flops swapped, area [format %.1f [expr {double($area_before) / $dbu / $dbu}]] to [format %.1f [expr {double($area_after) / $dbu / $dbu}]] um2"
foreach pair [lsort [array names count]] {
  puts "  $pair $count($pair)"
}
