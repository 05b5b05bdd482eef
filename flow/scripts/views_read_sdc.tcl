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
set corner ""
if {[info exists ::env(TSE_CORNER)]} {
  set corner "$::env(TSE_CORNER) corner, "
}
puts "read_sdc: $corner[llength [all_clocks]] clocks on [llength [get_ports *]] ports from $::env(VIEWS_SDC)"
write_sdc -digits 4 $::env(VIEWS_WRITTEN)
set commands [read_commands $::env(VIEWS_WRITTEN)]

if {[info exists ::env(VIEWS_REFERENCE)] && $::env(VIEWS_REFERENCE) ne ""} {
  # Compare the clocks with the block's func mode
  set pattern {^(create_clock|create_generated_clock|set_clock_\w+|set_propagated_clock) }
  set ours [lsort [lsearch -all -inline -regexp $commands $pattern]]
  set theirs [lsort [lsearch -all -inline -regexp [read_commands $::env(VIEWS_REFERENCE)] $pattern]]
  set differ 0
  foreach command $theirs {
    if {$command ni $ours} {
      puts "read_sdc: func mode has, the constraints lack: $command"
      incr differ
    }
  }
  foreach command $ours {
    if {$command ni $theirs} {
      puts "read_sdc: the constraints have, func mode lacks: $command"
      incr differ
    }
  }
  if {$differ} {
    fail "$differ clock commands differ from func mode in $::env(VIEWS_REFERENCE)"
  }
  puts "read_sdc: [llength $ours] clock commands equal to func mode"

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
puts "read_sdc: done"
