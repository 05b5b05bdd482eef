# Model constraints and clock arrivals of tse at one corner

foreach name {VIEWS_LIBERTY VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_MODEL_SDC VIEWS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "constraints: $name is not set"
  }
}

# Read the routed block
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design tse
read_spef $::env(VIEWS_SPEF)

# Read the block's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
puts "constraints: [llength [all_clocks]] clocks from $::env(VIEWS_SDC)"

# Write the constraints of the models
# The port drivers must be gone, because write_timing_model would count them
# into every arc.
write_sdc -digits 4 $::env(VIEWS_MODEL_SDC)
set handle [open $::env(VIEWS_MODEL_SDC)]
set text [read $handle]
close $handle
if {[regexp -line {^set_driving_cell} $text]} {
  error "constraints: $::env(VIEWS_SDC) still sets port drivers"
}

# Add the resets' false path to the model constraints
set handle [open $::env(VIEWS_MODEL_SDC) a]
puts $handle "
# Asynchronous resets
# rst_n and presetn are released through two-stage synchronizers (bypassed
# in shift), and the block bounds them with set_max_delay
# -ignore_clock_latency, which Liberty can't express: a model arc would be
# shifted by the clock insertion delay. The models keep no arc for them, and
# the integration constraints give the bound as numbers.
set_false_path -from \[get_ports {rst_n presetn}\]"
close $handle
puts "constraints: model constraints in $::env(VIEWS_MODEL_SDC)"

# Check where the resets' paths end
# The models may drop the resets' arcs only while every path from them ends
# at a register's asynchronous reset, at a pin where case analysis stops it,
# or at a data pin that a scan enable held at 1 leaves uncaptured. In shift
# scan_mode hands both resets to every register, and the other domain's
# reset synchronizer takes each as data.
suppress_msg 1010
foreach port {rst_n presetn} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  array set kinds {asynchronous 0 stopped 0 uncaptured 0}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set enable [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/SCE]
    if {[$end check_role] eq "recovery"} {
      incr kinds(asynchronous)
    } elseif {[get_property $end endpoint_clock] eq "NULL" && ![llength [get_ports -quiet $name]]} {
      incr kinds(stopped)
    } elseif {[get_property $pin lib_pin_name] eq "D" && [llength $enable] && [sta::pin_sim_logic_value $enable] eq "1"} {
      incr kinds(uncaptured)
    } else {
      error "constraints: $port reaches $name, a [$end check_role] check that the models would lose"
    }
  }
  if {$kinds(asynchronous) == 0} {
    error "constraints: $port reaches no asynchronous reset"
  }
  puts "constraints: $port reaches $kinds(asynchronous) asynchronous resets, $kinds(uncaptured) data pins left\
    uncaptured by the scan enable, $kinds(stopped) pins where case analysis stops it"
  if {[llength [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1]]} {
    error "constraints: $port has a hold or removal check"
  }
}

# Average the arrivals at the flip-flops
# The SRAM macros are left out, as the port budgets count from the registers.
# clk and pclk have no common period, and every path between them is bounded
# by set_max_delay, so the timer's warning about that is suppressed above.
report_checks -path_delay max > /dev/null
set table [open $::env(VIEWS_TABLE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {[get_property $cell is_memory]} {
      continue
    }
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  if {$count == 0} {
    error "constraints: no registers on clock $name"
  }
  set late [expr {$late / $count}]
  set early [expr {$early / $count}]
  puts [format "constraints: %s over %d registers, late %.4f ns, early %.4f ns" $name $count $late $early]
  puts $table [format "arrival\t%s\t%.4f\t%.4f\t%d" $name $late $early $count]
}

# Measure what the reset bounds leave outside the block
# The slack of each reset port's worst path under the block's own bound is the
# delay that the chip may add ahead of the pin.
foreach port {rst_n presetn} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
  if {[llength $ends] != 1} {
    error "constraints: no bounded path from $port"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  puts [format "constraints: %s leaves %.4f ns outside the block, worst at %s" $port $slack $endpoint]
  puts $table [format "reset\t%s\t%.4f\t%s" $port $slack $endpoint]
}
close $table
