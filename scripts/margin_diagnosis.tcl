# Path parts for the stage-margin diagnosis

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
    puts "diagnosis: missing input $path"
    exit 1
  }
  return $path
}

proc fail {message} {
  puts "diagnosis: $message"
  exit 1
}

set stage [setting MARGIN_STAGE final]
if {$stage ni {final place}} {
  fail "MARGIN_STAGE is $stage, expected final or place"
}
set platform [setting PLATFORM_DIR [file join $root build platform ihp-sg13g2]]
set work [setting MARGIN_WORK [file join $root build correlation]]
set sdc [setting MARGIN_SDC [file join $root flow constraints tse.sdc]]
set pairs_file [need [setting MARGIN_PAIRS [file join $work margin_correlation.tsv]]]
set window [setting MARGIN_WINDOW 0.4]
if {$window ne "all" && ![string is double -strict $window]} {
  fail "MARGIN_WINDOW is $window, expected a number of ns or all"
}
if {$stage eq "final"} {
  set def [setting MARGIN_FINAL_DEF [file join $results 6_final.def]]
  set spef [need [setting MARGIN_SPEF [file join $results 6_final.spef]]]
} else {
  set def [setting MARGIN_PLACE_DEF [file join $results 3_place.def]]
}
need $def
need $sdc
file mkdir $work

# Pick the endpoints outside the window
# An endpoint that placement could not time has no difference and is taken,
# so that this stage fails on it instead of dropping it.
set handle [open $pairs_file]
set header [gets $handle]
if {$header ne "endpoint\tfinal_slack_ns\tplace_slack_ns\tdifference_ns"} {
  fail "$pairs_file has the header '$header'"
}
set names {}
set row 1
while {[gets $handle line] >= 0} {
  incr row
  set fields [split $line "\t"]
  lassign $fields name final_slack place_slack difference
  if {[llength $fields] != 4 || $name eq "" || ![string is double -strict $final_slack]
      || ![string is double $place_slack] || ![string is double $difference]
      || (($place_slack eq "") != ($difference eq ""))} {
    fail "$pairs_file line $row does not parse: $line"
  }
  if {$window eq "all" || $difference eq "" || abs($difference) > $window} {
    lappend names $name
  }
}
close $handle
if {![llength $names]} {
  fail "no endpoint of $pairs_file is outside the window $window"
}
if {$window eq "all"} {
  puts "diagnosis: all [llength $names] endpoints of $pairs_file"
} else {
  puts "diagnosis: [llength $names] endpoints of $pairs_file outside the window $window ns"
}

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
puts "diagnosis: reading $def"
read_def $def

# Time func exactly as the correlation does
set ::SIGNOFF_MODE func
if {$stage eq "final"} {
  puts "diagnosis: reading $spef"
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
} else {
  set ::clock_tree_built 0
  set ::env(TSE_PLANNED_LATENCY) 1
  set ::env(TSE_CLOCK_LATENCY) [need [setting TSE_CLOCK_LATENCY [file join $root flow tech clock_latency.tsv]]]
  read_sdc $sdc
  source [need [file join $platform setRC.tcl]]
  estimate_parasitics -placement
}
puts "diagnosis: $stage timed, worst setup slack [format %.3f [worst_slack -max]] ns"

# Count the drivers that the SPEF misses
# A net that the SPEF does not match is timed with no wire delay and only its
# pin load, so the routed parts mean little unless these counts are low.
if {$stage eq "final"} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  set counts {}
  foreach line [split [string trim $annotation] "\n"] {
    if {![regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} [string trim $line] -> count kind]} {
      fail "parasitic annotation line does not parse: $line"
    }
    dict set counts $kind $count
  }
  if {[dict size $counts] != 2} {
    fail "parasitic annotation report is incomplete: $annotation"
  }
  puts "diagnosis: the SPEF leaves [dict get $counts unannotated] drivers unannotated and\
    [dict get $counts {partially unannotated}] partially annotated"
}

# Silence the common-period warning
# clk and pclk are asynchronous and their crossings are bounded by max delays,
# so every path search that meets a crossing repeats it.
suppress_message STA 1010

# Report a path end as text
# The clock edges, uncertainty and reconvergence credit are taken from the
# path report, because the Tcl path objects do not give them.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 6

proc report_text {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  return [sta::redirect_string_end]
}

# Split the report into its launch and required sides
# Every line must be known. A kind of path that the report shows with other
# lines (latch borrowing, clock gating or data checks) stops the run.
proc parse_report {text name} {
  set side header
  set arrival {}
  set required {}
  set slack ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line]
        || [regexp {^(Startpoint|Endpoint|Path Group|Path Type): } $line]
        || [regexp {^\(.*\)$} $line] || [regexp {^Delay\s+Time\s+Description$} $line]} {
      continue
    }
    if {[regexp {^\[WARNING [A-Z]+-[0-9]+\] } $line]} {
      puts "diagnosis: $name: $line"
      continue
    }
    if {[regexp {^(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(?:[v^] )?(.+)$} $line -> delay time what]} {
    } elseif {[regexp {^(-?[0-9]+\.[0-9]+)\s+(?:[v^] )?(.+)$} $line -> time what]} {
      set delay ""
    } else {
      fail "$name: report line does not parse: $line"
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $what]} {
      set kind edge
    } elseif {$what in {{clock source latency}} || [regexp {^clock network delay \((ideal|propagated)\)$} $what]} {
      set kind clock
    } elseif {$what eq "clock uncertainty" || [regexp {^library (setup|recovery) time$} $what]
              || $what in {max_delay {output external delay}}} {
      set kind check
    } elseif {$what eq "clock reconvergence pessimism"} {
      set kind crpr
    } elseif {$what eq "input external delay"} {
      set kind input
    } elseif {$what eq "data arrival time"} {
      if {$side in {header launch}} {
        set side capture
      }
      continue
    } elseif {$what eq "data required time"} {
      set side done
      continue
    } elseif {[regexp {^slack \((MET|VIOLATED)\)$} $what]} {
      set slack $time
      continue
    } elseif {[regexp {^(\S+) \(\S+\)$} $what -> what]} {
      set kind pin
    } else {
      fail "$name: report line does not parse: $line"
    }
    if {$side eq "header"} {
      set side launch
    }
    if {$side eq "launch"} {
      lappend arrival [list $kind $delay $time $what]
    } elseif {$side eq "capture"} {
      lappend required [list $kind $delay $time $what]
    } else {
      fail "$name: report line out of place: $line"
    }
  }
  if {$slack eq "" || ![llength $arrival] || ![llength $required]} {
    fail "$name: path report is incomplete"
  }
  return [list $arrival $required $slack]
}

# Give the name and master of the cell that owns a pin
proc pin_cell {pin} {
  if {[$pin is_top_level_port]} {
    return {}
  }
  set instance [$pin instance]
  return [list [get_full_name $instance] [[$instance liberty_cell] name]]
}

# Split the worst setup path to an endpoint
proc path_parts {name reports} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "endpoint $name does not exist in the $::stage layout"
  }
  set end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    fail "endpoint $name has no setup path at $::stage"
  }
  set start [get_full_name [get_property $end startpoint]]
  set text [report_text $end]
  puts $reports $text
  lassign [parse_report $text $name] arrival required report_slack

  # Find the launch clock arrival, just ahead of the startpoint
  set launch 0.0
  set first ""
  foreach item $arrival {
    lassign $item kind delay time what
    if {$kind eq "input" || ($kind eq "pin" && $what eq $start)} {
      set first $item
      break
    }
    set launch $time
  }
  if {$first eq ""} {
    fail "$name: startpoint $start is not in the path report"
  }

  # Sum the required side
  # An input delay reduces the slack, so it joins the required side with its
  # sign turned.
  set capture 0.0
  set crpr 0.0
  set rest 0.0
  set clock_done 0
  foreach item $required {
    lassign $item kind delay time what
    switch -- $kind {
      edge {
        set capture $time
      }
      clock - pin {
        if {$delay ne "" && $clock_done} {
          fail "$name: clock line after the check on the required side: $what"
        } elseif {$delay ne ""} {
          set capture [expr {$capture + $delay}]
        }
      }
      crpr {
        set crpr $delay
        set clock_done 1
      }
      check {
        set rest [expr {$rest + $delay}]
        set clock_done 1
      }
      default {
        fail "$name: unexpected $kind line on the required side: $what"
      }
    }
  }
  lassign $first kind delay
  if {$kind eq "input"} {
    set rest [expr {$rest - $delay}]
    set cell 0.0
  } else {
    set cell $delay
  }

  # Walk the data path from the startpoint
  # A step within one cell is a cell arc, any other step a net arc. The step
  # out of an input port carries the port's driving cell.
  set wire 0.0
  set cells {}
  set previous ""
  foreach point [get_property $end points] {
    set point_pin [get_property $point pin]
    set arrival_ns [get_property $point arrival]
    set owner [pin_cell $point_pin]
    if {$owner ne "" && [lindex $cells end] ne $owner} {
      lappend cells $owner
    }
    if {$previous ne ""} {
      lassign $previous previous_owner previous_arrival
      set step [expr {$arrival_ns - $previous_arrival}]
      if {$owner ne "" && $owner eq $previous_owner} {
        set cell [expr {$cell + $step}]
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous [list $owner $arrival_ns]
  }

  # Check the parts against the path's own slack
  set slack [expr {[$end slack] * 1e9}]
  set residual [expr {$slack - ($capture + $crpr + $rest - $launch - $cell - $wire)}]
  if {abs($slack - $report_slack) > 1e-5} {
    fail "$name: report slack $report_slack differs from the path slack $slack"
  }
  set instances {}
  set masters {}
  foreach owner $cells {
    lappend instances [lindex $owner 0]
    lappend masters [lindex $owner 1]
  }
  return [list $slack $launch $capture $crpr $cell $wire $rest $residual $start \
            [join $instances ,] [join $masters ,]]
}

# Split every chosen endpoint
set out [file join $work margin_diagnosis_$stage.tsv]
set reports [open [file join $work margin_diagnosis_$stage.rpt] w]
set handle [open $out w]
puts $handle [join {endpoint slack_ns launch_ns capture_ns crpr_ns cell_ns wire_ns rest_ns residual_ns
  startpoint instances masters} "\t"]
set done 0
set flagged 0
foreach name $names {
  set parts [path_parts $name $reports]
  set numbers {}
  foreach value [lrange $parts 0 7] {
    lappend numbers [format %.6f $value]
  }
  puts $handle [join [concat [list $name] $numbers [lrange $parts 8 end]] "\t"]
  if {abs([lindex $parts 7]) >= 0.001} {
    incr flagged
    puts "diagnosis: $name residual [format %.4f [lindex $parts 7]] ns"
  }
  incr done
  if {$done % 50 == 0 || $done == [llength $names]} {
    puts "diagnosis: $done of [llength $names] endpoints split at $stage"
  }
}
close $handle
close $reports
puts "diagnosis: $stage parts written to $out, $flagged with a residual of 1 ps or more"
