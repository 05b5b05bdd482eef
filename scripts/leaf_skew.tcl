# Clock arrival at the registers behind added clock cells

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {path} {
  if {![file exists $path]} {
    puts "leaves: missing input $path"
    exit 1
  }
  return $path
}

set platform [setting PLATFORM_DIR [file join $root build platform ihp-sg13g2]]
set def [need [setting LEAF_DEF [file join $root build pnr results ihp-sg13g2 tse rev2 6_final.def]]]
set spef [need [setting LEAF_SPEF [file join $root build signoff tse_rev2 parasitics slow_1p08V_125C.spef]]]
set sdc [need [setting LEAF_SDC [file join $root flow constraints tse.sdc]]]
set pattern [setting LEAF_PATTERN rev2_clock_buffer_*]
set bound [setting LEAF_BOUND 0.15]

# Read the routed layout at the slow corner
read_lef [need [file join $platform lef sg13g2_tech.lef]]
read_lef [need [file join $platform lef sg13g2_stdcell.lef]]
read_liberty [need [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef [need [file join $platform lef $macro.lef]]
  read_liberty [need [file join $platform lib ${macro}_slow_1p08V_125C.lib]]
}
puts "leaves: reading $def"
read_def $def
puts "leaves: reading $spef"
read_spef $spef
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc

# Registers behind the named cells
# The walk goes on through the buffers and inverters that the tree put behind
# a cell, and stops at any other cell.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set added {}
set cells 0
foreach inst [$block getInsts] {
  if {![string match $pattern [$inst getName]]} {
    continue
  }
  incr cells
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set library_cell [get_lib_cells -quiet */[[$load getMaster] getName]]
      if {[llength $library_cell] && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
        lappend nets [output_net $load]
      } else {
        dict set added "[$load getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
}
if {[dict size $added] == 0} {
  puts "leaves: no register behind a cell named $pattern"
  exit 1
}
puts "leaves: [dict size $added] clock pins behind $cells cells named $pattern"
set all {}
set new {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || [string match */A_CLK [get_full_name $pin]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[dict exists $added "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
    dict lappend new $clock $arrival
  } else {
    dict lappend all $clock $arrival
  }
}

# Compare the new registers with the spread of all registers of their clock
set timed 0
dict for {clock arrivals} $new {
  incr timed [llength $arrivals]
}
if {$timed != [dict size $added]} {
  puts "leaves: FAIL $timed of [dict size $added] clock pins behind the cells have a clock arrival"
  exit 1
}
set failed 0
dict for {clock arrivals} $new {
  set low [tcl::mathfunc::min {*}[dict get $all $clock]]
  set high [tcl::mathfunc::max {*}[dict get $all $clock]]
  set new_low [tcl::mathfunc::min {*}$arrivals]
  set new_high [tcl::mathfunc::max {*}$arrivals]
  set outside [expr {max(0.0, $new_high - $high, $low - $new_low)}]
  puts [format "leaves: %-5s %4d new registers %.3f to %.3f ns, other %5d registers %.3f to %.3f ns (spread %.3f)" \
    $clock [llength $arrivals] $new_low $new_high [llength [dict get $all $clock]] $low $high [expr {$high - $low}]]
  if {$outside > 0.0 && $high - $low + $outside > $bound} {
    puts [format "leaves: FAIL %s new registers lie %.3f ns outside the old spread, beyond the %.2f ns bound" $clock $outside $bound]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "leaves: PASS every new register lies within its clock's old spread or the $bound ns bound"
