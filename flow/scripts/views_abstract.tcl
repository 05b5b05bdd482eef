# Abstract and netlist of tse

foreach name {ODB_FILE VIEWS_LEF VIEWS_NETLIST VIEWS_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Count the shapes per layer
# The abstract blocks every layer that holds a shape over the whole die, metal
# fill included, so the layers in use are printed for the log.
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {![info exists fills($layer)]} {
    set fills($layer) 0
  }
  incr fills($layer)
}
foreach layer [lsort [array names fills]] {
  puts "views: $fills($layer) fill shapes on $layer"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: abstract in $::env(VIEWS_LEF)"

# Write the netlist without fillers
# Antenna diodes stay in, because the extracted parasitics name their pins.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(VIEWS_NETLIST)
puts "views: netlist in $::env(VIEWS_NETLIST), without [llength $fillers] filler masters"
