# Leaf sizes behind added clock cells, planned on sign-off's extraction
#
# Sourced by eco.tcl when ECO_BALANCE_PATTERN names clock cells (tse_mac2:
# the clock gates of synthesis, clockgate*). Each group of registers that one
# leaf buffer behind such a cell drives must arrive within the arrival spread
# of the other registers of its clock at the slow corner, which is what the
# project's leaf-skew check asks. For a group outside that spread, each
# buffer size that the platform allows is tried on its leaf buffer with the
# extraction still loaded, and the size whose arrivals lie nearest the middle
# of the spread wins, as long as the registers' clock slew stays within
# ECO_BALANCE_SLEW at the slow corner. The script leaves every cell as it
# found it and returns the plan in balance_plan, a list of instance and cell
# pairs, which eco.tcl applies with its other changes.

set balance_pattern $::env(ECO_BALANCE_PATTERN)
set balance_slew [expr {[info exists ::env(ECO_BALANCE_SLEW)] ? $::env(ECO_BALANCE_SLEW) : 0.15}]
set balance_plan {}

proc balance_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc balance_is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc balance_range {pins} {
  set low ""
  set high ""
  set slew 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [expr {max($slew, [get_property $pin $property])}]
    }
  }
  return [list $low $high $slew]
}

# Group the registers behind the named cells by the cell that drives them
# The walk goes on through the buffers and inverters behind a named cell, as
# the leaf-skew check's does.
set groups {}
set behind {}
set named 0
foreach inst [$block getInsts] {
  if {![string match $balance_pattern [$inst getName]]} {
    continue
  }
  incr named
  set drivers [list $inst]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set net [balance_output_net $driver]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[balance_is_buffer $load]} {
        lappend drivers $load
      } else {
        set name "[$load getName]/[[$iterm getMTerm] getName]"
        dict set behind $name 1
        dict lappend groups [$driver getName] [lindex [get_pins $name] 0]
      }
    }
  }
}
if {$named == 0 || [dict size $behind] == 0} {
  error "balance: no register behind a cell named $balance_pattern"
}

# The spread of the other registers, clock by clock
set others {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [string match */A_CLK [get_full_name $pin]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {![dict exists $behind "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
    dict lappend others [get_full_name [lindex $clocks 0]] $pin
  }
}
set spread {}
dict for {clock pins} $others {
  lassign [balance_range $pins] low high
  dict set spread $clock [list $low $high]
  puts [format "balance: clock %s, %d other registers %.3f to %.3f ns" $clock [llength $pins] $low $high]
}

# The buffer sizes that may stand in a leaf
set allowed {}
foreach cell [get_lib_cells */sg13g2_buf_*] {
  set name [get_name $cell]
  set barred 0
  foreach pattern [platform_setting DONT_USE_CELLS] {
    if {[string match $pattern $name]} {
      set barred 1
    }
  }
  if {!$barred} {
    lappend allowed $name
  }
}
set allowed [lsort -unique $allowed]

# Try each allowed size on the leaf of every group outside its spread
set outside 0
set unbalanced {}
dict for {driver pins} $groups {
  set clocks [get_property [lindex $pins 0] clocks]
  set clock [get_full_name [lindex $clocks 0]]
  lassign [dict get $spread $clock] low high
  lassign [balance_range $pins] group_low group_high
  if {$group_low >= $low && $group_high <= $high} {
    continue
  }
  incr outside
  set inst [$block findInst $driver]
  if {[string match $balance_pattern $driver]} {
    lappend unbalanced $driver
    puts [format "balance: %s drives %d registers at %.3f to %.3f ns itself and has no leaf to size" \
      $driver [llength $pins] $group_low $group_high]
    continue
  }
  set original [[$inst getMaster] getName]
  set middle [expr {($low + $high) / 2.0}]
  set best ""
  set best_distance ""
  set best_range {}
  foreach cell $allowed {
    replace_cell [get_cells $driver] $cell
    lassign [balance_range $pins] try_low try_high try_slew
    if {$try_slew > $balance_slew} {
      continue
    }
    set distance [expr {max(abs($try_low - $middle), abs($try_high - $middle))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
      set best_range [list $try_low $try_high]
    }
  }
  replace_cell [get_cells $driver] $original
  if {$best eq "" || $best eq $original} {
    lappend unbalanced $driver
    puts [format "balance: %s (%s, %d registers at %.3f to %.3f ns): no allowed size does better" \
      $driver $original [llength $pins] $group_low $group_high]
    continue
  }
  lassign $best_range best_low best_high
  if {$best_low < $low || $best_high > $high} {
    lappend unbalanced $driver
  }
  lappend balance_plan $driver $best
  puts [format "balance: %s %s -> %s, %d registers from %.3f to %.3f ns to %.3f to %.3f ns" \
    $driver $original $best [llength $pins] $group_low $group_high $best_low $best_high]
}
puts [format "balance: %d cells named %s, %d registers in %d groups, %d groups outside their clock's spread, %d leaves to size, %d still outside" \
  $named $balance_pattern [dict size $behind] [dict size $groups] $outside [expr {[llength $balance_plan] / 2}] [llength $unbalanced]]
