# Read check of the integration constraints

foreach name {VIEWS_LIBERTY VIEWS_NETLIST VIEWS_SDC VIEWS_WRITTEN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "read_sdc: $name is not set"
  }
}

# Commands, one a line, of an SDC as write_sdc gives it
proc read_commands {path} {
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set commands {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend commands $line
    }
  }
  return $commands
}

proc port_names {text} {
  set names {}
  foreach {match list} [regexp -all -inline {get_ports \{([^\}]*)\}} $text] {
    lappend names {*}$list
  }
  return $names
}

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# Print the first 20 differences
proc report_difference {message} {
  incr ::differ
  if {$::differ <= 20} {
    puts "read_sdc: $message"
  } elseif {$::differ == 21} {
    puts "read_sdc: more differences follow, not printed"
  }
}

# Read the netlist and the constraints
# The timer warns of every name that matches nothing, and the make target
# fails on any warning in this log.
if {[info exists ::env(VIEWS_TREE_BUILT)] && $::env(VIEWS_TREE_BUILT)} {
  set ::clock_tree_built 1
}
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design tse
read_sdc $::env(VIEWS_SDC)

# Name the mode and corner after the read
# Both sets of constraints set variables of these names.
set mode func
if {[info exists ::env(TSE_MODE)] && $::env(TSE_MODE) ne ""} {
  set mode $::env(TSE_MODE)
}
set corner ""
if {[info exists ::env(TSE_CORNER)]} {
  set corner "$::env(TSE_CORNER) corner, "
}
puts "read_sdc: $mode mode, $corner[llength [all_clocks]] clocks on [llength [get_ports *]] ports from $::env(VIEWS_SDC)"
write_sdc -digits 4 $::env(VIEWS_WRITTEN)
set commands [read_commands $::env(VIEWS_WRITTEN)]

if {[info exists ::env(VIEWS_REFERENCE)] && $::env(VIEWS_REFERENCE) ne ""} {
  set reference [read_commands $::env(VIEWS_REFERENCE)]

  # Compare every command but the port delays and drivers
  # The integration constraints set no drivers, and their port delays hold
  # the clock arrivals, which are checked below.
  set pattern {^(set_input_delay|set_output_delay|set_driving_cell) }
  set ours [lsort [lsearch -all -inline -not -regexp $commands $pattern]]
  set theirs [lsort [lsearch -all -inline -not -regexp $reference $pattern]]
  set differ 0
  foreach command $theirs {
    if {$command ni $ours} {
      report_difference "$mode mode has, the constraints lack: $command"
    }
  }
  foreach command $ours {
    if {$command ni $theirs} {
      report_difference "the constraints have, $mode mode lacks: $command"
    }
  }
  if {$differ} {
    fail "$differ commands differ from $mode mode in $::env(VIEWS_REFERENCE)"
  }
  set clocks [llength [lsearch -all -regexp $ours {^(create_clock|set_clock_\w+|set_propagated_clock) }]]
  puts "read_sdc: [llength $ours] commands equal to $mode mode, $clocks of them on clocks"

  # Sort the ports by how they are constrained
  foreach command $commands {
    set verb [lindex [split $command] 0]
    switch -- $verb {
      create_clock {
        foreach port [port_names $command] { set kind($port,clock) 1 }
      }
      set_input_delay - set_output_delay {
        set sides [lsearch -all -inline -regexp [split $command] {^-(min|max)$}]
        if {![llength $sides]} {
          set sides {-min -max}
        }
        foreach port [port_names $command] {
          foreach side $sides { set kind($port,$verb$side) 1 }
        }
      }
      set_case_analysis {
        foreach port [port_names $command] { set kind($port,held) 1 }
      }
      set_max_delay {
        if {[regexp {\-from (.*?)( -to | -through |$)} $command -> from]} {
          foreach port [port_names $from] { set kind($port,bounded) 1 }
        }
      }
    }
  }

  # Check that every port is constrained
  set missing {}
  array set count {clock 0 timed 0 held 0 bounded 0}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[info exists kind($name,clock)]} {
      incr count(clock)
    } elseif {$direction eq "output"} {
      if {[info exists kind($name,set_output_delay-min)] && [info exists kind($name,set_output_delay-max)]} {
        incr count(timed)
      } else {
        lappend missing $name
      }
    } elseif {[info exists kind($name,set_input_delay-min)] && [info exists kind($name,set_input_delay-max)]} {
      incr count(timed)
    } elseif {[info exists kind($name,held)]} {
      incr count(held)
    } elseif {[info exists kind($name,bounded)]} {
      incr count(bounded)
    } else {
      lappend missing $name
    }
  }
  puts "read_sdc: $count(clock) clock ports, $count(timed) with min and max delays,\
    $count(held) held by case analysis, $count(bounded) bounded by set_max_delay"
  if {[llength $missing]} {
    fail "[llength $missing] ports unconstrained: [lrange $missing 0 19]"
  }
}

# Port delays of an SDC as write_sdc gives it, one a port, clock and side
proc port_delays {commands} {
  set delays [dict create]
  foreach command $commands {
    set words [split $command]
    set verb [lindex $words 0]
    if {$verb ni {set_input_delay set_output_delay}} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $command -> clock]} {
      fail "no clock in: $command"
    }
    set sides [lsearch -all -inline -regexp $words {^-(min|max)$}]
    if {![llength $sides]} {
      set sides {-min -max}
    }
    set edges [join [lsearch -all -inline -regexp $words {^-(rise|fall|clock_fall)$}] ""]
    foreach port [port_names $command] {
      foreach side $sides {
        dict set delays [list $verb $port $clock $side$edges] [lindex $words 1]
      }
    }
  }
  return $delays
}

if {[info exists ::env(VIEWS_ARRIVALS)] && $::env(VIEWS_ARRIVALS) ne ""} {
  if {![info exists reference]} {
    fail "VIEWS_ARRIVALS is set without VIEWS_REFERENCE"
  }

  # Read the arrivals and reset margins that views-write measured
  set handle [open $::env(VIEWS_ARRIVALS)]
  foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      arrival {
        lassign $fields - clock late early
        set arrival($clock,-max) $late
        set arrival($clock,-min) $early
      }
      reset {
        lassign $fields - port value
        set margin($port) $value
      }
      default {
        fail "unreadable line in $::env(VIEWS_ARRIVALS): $line"
      }
    }
  }
  close $handle

  # Compare each port delay with the block's budget moved by the arrival
  # An input delay is the budget plus the arrival and an output delay the
  # budget less it, late for -max and early for -min.
  set ours [port_delays $commands]
  set theirs [port_delays $reference]
  set differ 0
  dict for {key budget} $theirs {
    lassign $key verb port clock side
    if {![dict exists $ours $key]} {
      report_difference "$mode mode has, the constraints lack: $verb $side on $port to $clock"
      continue
    }
    set side_name [string range $side 0 3]
    if {![info exists arrival($clock,$side_name)]} {
      fail "no arrival of $clock in $::env(VIEWS_ARRIVALS)"
    }
    set shift $arrival($clock,$side_name)
    if {$verb eq "set_output_delay"} {
      set shift [expr {-$shift}]
    }
    set expected [expr {$budget + $shift}]
    set value [dict get $ours $key]
    if {abs($value - $expected) > 0.0002} {
      report_difference [format "%s %s on %s to %s is %.4f ns, the budget %.4f and arrival give %.4f ns" \
        $verb $side $port $clock $value $budget $expected]
    }
  }
  dict for {key value} $ours {
    if {![dict exists $theirs $key]} {
      lassign $key verb port clock side
      report_difference "the constraints have, $mode mode lacks: $verb $side on $port to $clock"
    }
  }
  if {$differ} {
    fail "$differ port delays differ from the budgets and arrivals of $mode mode"
  }
  puts "read_sdc: [dict size $ours] port delays equal to the budgets of $mode mode moved by the arrivals in\
    $::env(VIEWS_ARRIVALS)"

  # Compare the reset margins
  # The constraints give them as the variables rst_n_margin and presetn_margin.
  foreach port {rst_n presetn} {
    if {![info exists margin($port)]} {
      fail "no margin of $port in $::env(VIEWS_ARRIVALS)"
    }
    if {![info exists ::${port}_margin]} {
      fail "the constraints set no ${port}_margin"
    }
    set value [set ::${port}_margin]
    if {![string is double -strict $value] || abs($value - $margin($port)) > 0.0002} {
      fail "${port}_margin is $value ns, measured $margin($port) ns"
    }
  }
  puts "read_sdc: reset margins equal to those measured, rst_n $margin(rst_n) ns, presetn $margin(presetn) ns"
}
puts "read_sdc: done"
