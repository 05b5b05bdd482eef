# Endpoint slacks for the stage-margin correlation

package require json

set root [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build pnr results ihp-sg13g2 tse base]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {path} {
  if {![file exists $path]} {
    puts "margin: missing input $path"
    exit 1
  }
  return $path
}

set stage [setting MARGIN_STAGE final]
if {$stage ni {final place}} {
  puts "margin: MARGIN_STAGE is $stage, expected final or place"
  exit 1
}
set platform [setting PLATFORM_DIR [file join $root build platform ihp-sg13g2]]
set work [setting MARGIN_WORK [file join $root build correlation]]
set sdc [setting MARGIN_SDC [file join $root flow constraints tse.sdc]]
set count [setting MARGIN_ENDPOINTS 1000]
set endpoints_file [file join $work margin_endpoints.tsv]
if {$stage eq "final"} {
  set def [setting MARGIN_FINAL_DEF [file join $results 6_final.def]]
  set spef [setting MARGIN_SPEF [file join $results 6_final.spef]]
  need $spef
} else {
  set def [setting MARGIN_PLACE_DEF [file join $results 3_place.def]]
  need $endpoints_file
}
file mkdir $work

# Read the layout and the slow corner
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
puts "margin: reading $def"
read_def [need $def]

# Time func, with the tree's clocks after routing and ideal clocks before
# The constraints place the port budgets at the tree's mean clock arrival,
# which they can only find once the routed parasitics are in. At placement
# the SRAM clock pins get the planned latency, as in the layout flow.
set ::SIGNOFF_MODE func
if {$stage eq "final"} {
  puts "margin: reading $spef"
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [need $sdc]
} else {
  set ::clock_tree_built 0
  set ::env(TSE_PLANNED_LATENCY) 1
  set ::env(TSE_CLOCK_LATENCY) [need [setting TSE_CLOCK_LATENCY [file join $root flow tech clock_latency.tsv]]]
  read_sdc [need $sdc]
  source [need [file join $platform setRC.tcl]]
  estimate_parasitics -placement
}
puts "margin: $stage timed, worst setup slack [format %.3f [worst_slack -max]] ns"

# Give the worst setup slack at an endpoint pin or port
proc endpoint_slack {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    return ""
  }
  set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {$ends eq ""} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Pick the worst endpoints after routing
if {$stage eq "final"} {
  set found {}
  foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  set found [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]]
  set handle [open $endpoints_file w]
  puts $handle "endpoint\tfinal_slack_ns"
  foreach item $found {
    puts $handle [join $item "\t"]
  }
  close $handle
  puts "margin: [llength $found] endpoints written to $endpoints_file"
  exit 0
}

# Time the same endpoints at placement
set handle [open $endpoints_file]
gets $handle
set names {}
while {[gets $handle line] >= 0} {
  lappend names [lindex [split $line "\t"] 0]
}
close $handle
set out [file join $work margin_place.tsv]
set handle [open $out w]
puts $handle "endpoint\tplace_slack_ns"
set done 0
foreach name $names {
  puts $handle "$name\t[endpoint_slack $name]"
  incr done
  if {$done % 250 == 0} {
    puts "margin: $done of [llength $names] endpoints timed"
  }
}
close $handle
puts "margin: placement slacks written to $out"
