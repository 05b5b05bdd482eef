# Mean clock arrival of tse at one corner

foreach name {VIEWS_LIBERTY VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "latency: $name is not set"
  }
}

# Read the routed block
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design tse
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
report_checks -path_delay max > /dev/null

# Average the arrivals at the flip-flops
# The SRAM macros are left out, as the port budgets count from the registers.
set table [open $::env(VIEWS_TABLE) w]
foreach clock [get_clocks *] {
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
    error "latency: no registers on clock $name"
  }
  set late [expr {$late / $count}]
  set early [expr {$early / $count}]
  puts [format "latency: %s over %d registers, late %.4f ns, early %.4f ns" $name $count $late $early]
  puts $table [format "%s\t%.4f\t%.4f\t%d" $name $late $early $count]
}
close $table
