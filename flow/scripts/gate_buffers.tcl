# Buffers behind the clock gates of synthesis

# Find the gates and their registers
# The kit's only scan clock gate, sg13g2_slgcp_1, is a weak driver, and the
# tree builder leaves a gate of eight registers or fewer without a tree. A
# gate whose clock slew at its registers passes the limit gets a buffer at
# their centre, which drives them in its place.
set gate_pattern [expr {[info exists ::env(TSE_GATE_PATTERN)] ? $::env(TSE_GATE_PATTERN) : "clockgate*"}]
set gate_slew_limit 0.20
set gate_buffer_cell sg13g2_buf_2

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
  if {[string match $gate_pattern [$inst getName]]} {
    lappend gates $inst
  }
}

if {[llength $gates] == 0} {
  puts "gate buffers: no gate named $gate_pattern"
  return
}

# Buffer the slow gates
set buffered 0
set worst_before 0.0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set slew [worst_sink_slew $net]
  set worst_before [expr {max($worst_before, $slew)}]
  if {$slew <= $gate_slew_limit} {
    continue
  }
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set count [llength $loads]
  set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
  insert_buffer -buffer_cell $gate_buffer_cell -load_pins $loads -location $location \
    -buffer_name gate_buffer_$buffered -net_name gate_buffer_net_$buffered
  incr buffered
}
estimate_parasitics -placement

# Report the slew behind the gates
set worst_after 0.0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match gate_buffer_* [$load getName]]} {
      set net [[$load findITerm X] getNet]
    }
  }
  set worst_after [expr {max($worst_after, [worst_sink_slew $net])}]
}
puts [format "gate buffers: %d gates named %s, %d buffered, worst register clock slew %.3f ns before, %.3f ns after, limit %.2f ns" \
  [llength $gates] $gate_pattern $buffered $worst_before $worst_after $gate_slew_limit]
