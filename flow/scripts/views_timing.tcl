# Port timing of tse at one corner

foreach name {VIEWS_LIBERTY VIEWS_NETLIST VIEWS_TOP VIEWS_SDC VIEWS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing: $name is not set"
  }
}

# Read the design
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
}
read_sdc $::env(VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]

proc worst_path {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set table [open $::env(VIEWS_TABLE) w]
set clocks [all_clocks]

# Measure the checks at the inputs
# A setup check is the period less the slack and the port's arrival, a hold
# check the arrival less the slack: the time before or after the edge at the
# clock pin by which the data must come or stay. Rise and fall take the worse.
# A port without any arc gets a row of its own.
set count 0
foreach port [all_inputs -no_clocks] {
  set arcs 0
  foreach clock $clocks {
    set period [get_property $clock period]
    foreach {delay check} {max setup min hold} {
      set end [worst_path [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1]]
      if {$end eq ""} {
        continue
      }
      set slack [get_property $end slack]
      set arrival [get_property [lindex [get_property $end points] 0] arrival]
      if {$check eq "setup"} {
        set value [expr {$period - $slack - $arrival}]
      } else {
        set value [expr {$arrival - $slack}]
      }
      puts $table [format "%s\t%s\t%s\t%.4f\t%s" [get_full_name $port] [get_name $clock] $check $value \
        [get_full_name [get_property $end endpoint]]]
      incr count
      incr arcs
    }
  }
  if {$arcs == 0} {
    puts $table [format "%s\t-\tnone\t0\t-" [get_full_name $port]]
  }
}
puts "timing: $count input checks"

# Measure the clock-to-output times
set count 0
foreach port [all_outputs] {
  set arcs 0
  foreach clock $clocks {
    foreach {delay check} {max clock_out_max min clock_out_min} {
      set end [worst_path [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 1]]
      if {$end eq ""} {
        continue
      }
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      puts $table [format "%s\t%s\t%s\t%.4f\t%s" [get_full_name $port] [get_name $clock] $check $arrival \
        [get_full_name [get_property $end startpoint]]]
      incr count
      incr arcs
    }
  }
  if {$arcs == 0} {
    puts $table [format "%s\t-\tnone\t0\t-" [get_full_name $port]]
  }
}
puts "timing: $count output arcs"
close $table
