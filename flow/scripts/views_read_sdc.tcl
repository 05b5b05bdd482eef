# Read check of the integration constraints

foreach name {VIEWS_LIBERTY VIEWS_NETLIST VIEWS_SDC TSE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "read_sdc: $name is not set"
  }
}

# Read the netlist and the constraints
# The timer warns of every name that matches nothing, and the make target
# fails on any warning in this log.
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design tse
read_sdc $::env(VIEWS_SDC)
puts "read_sdc: $::env(TSE_CORNER) corner, [llength [all_clocks]] clocks on [llength [get_ports *]] ports"
puts "read_sdc: done"
