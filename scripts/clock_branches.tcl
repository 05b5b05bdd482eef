# Clock arrival of gated branches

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
    puts "branches: missing input $path"
    exit 1
  }
  return $path
}

set platform [setting PLATFORM_DIR [file join $root build platform ihp-sg13g2]]
set def [setting BRANCH_DEF [file join $root build pnr results ihp-sg13g2 tse eco 6_final.def]]
set spef [setting BRANCH_SPEF [file join $root build signoff tse parasitics slow_1p08V_125C.spef]]
set sdc [setting BRANCH_SDC [file join $root flow constraints tse.sdc]]
set out [setting BRANCH_OUT [file join $root build correlation clock_branches.tsv]]
set layout [setting BRANCH_LAYOUT "the layout of [file tail $def]"]
file mkdir [file dirname $out]

# Read the routed layout at the slow corner
set handle [open [file join $root design.json]]
set design [json::json2dict [read $handle]]
close $handle
read_lef [need [file join $platform lef sg13g2_tech.lef]]
read_lef [need [file join $platform lef sg13g2_stdcell.lef]]
read_liberty [need [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]]
foreach macro [dict get $design macros] {
  read_lef [need [file join $platform lef $macro.lef]]
  read_liberty [need [file join $platform lib ${macro}_slow_1p08V_125C.lib]]
}
puts "branches: reading $def"
read_def [need $def]
puts "branches: reading $spef"
read_spef [need $spef]
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [need $sdc]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
      return $iterm
    }
  }
  return NULL
}

# Find the branch that clocks a sink
# Walk up through buffers and inverters to the first clock gate, or to the
# clock port for an ungated sink.
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        return "port:[[lindex $ports 0] getName]"
      }
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} {
      return [$inst getName]
    }
    set cell [get_lib_cells -quiet */$master]
    if {![llength $cell] || !([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])} {
      return "cell:$master"
    }
    set net [[input_of $inst] getNet]
  }
  return "unconnected"
}

# Collect the register and SRAM clock pins by clock and branch
set groups {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set branch [branch_of [sta::sta_to_db_pin $pin]]
  set kind register
  if {[string match */A_CLK $name]} {
    set kind sram
    set branch $name
  }
  dict lappend groups [list $clock $branch $kind] $arrival
}

# Collect the clock pins of the gates of synthesis
# Each gate samples its enable at its own clock pin, which the tree reaches
# ahead of the registers behind the gate.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clockgate* [$inst getName]]} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $arrival eq "" || $arrival eq "INF"} {
    continue
  }
  dict lappend groups [list [get_full_name [lindex $clocks 0]] [get_full_name $pin] gate] $arrival
}

# Compare each branch with the ungated registers of its clock
# Each SRAM clock pin is a row of its own, since the tree step gives each its
# own buffer.
set reference {}
dict for {key arrivals} $groups {
  lassign $key clock branch kind
  if {[string match port:* $branch] && $kind eq "register"} {
    set sum 0.0
    foreach value $arrivals {
      set sum [expr {$sum + $value}]
    }
    dict set reference $clock [expr {$sum / [llength $arrivals]}]
  }
}
set handle [open $out w]
puts $handle "# Clock arrival by branch at the slow corner on sign-off's extraction of $layout, written by scripts/clock_branches.tcl"
puts $handle "clock\tbranch\tkind\tsinks\tmean_ns\tmin_ns\tmax_ns\toffset_ns"
puts [format "%-6s %-40s %-9s %6s %8s %8s %8s %8s" clock branch kind sinks mean min max offset]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock branch kind
  set arrivals [dict get $groups $key]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set offset [expr {[dict exists $reference $clock] ? $mean - [dict get $reference $clock] : 0.0}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $handle [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%+.3f" $clock $branch $kind [llength $arrivals] $mean $low $high $offset]
  puts [format "%-6s %-40s %-9s %6d %8.3f %8.3f %8.3f %+8.3f" $clock $branch $kind [llength $arrivals] $mean $low $high $offset]
}
close $handle
puts "branches: written to $out"
