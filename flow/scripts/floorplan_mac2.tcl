# Floorplan of tse_mac2

source [file join [file dirname [info script]] floorplan.tcl]

# Copy the pins of the reference layout
# The derivative takes release 1.1's place in the chip, so each signal pin
# gets the layer, shape and position that it has in that layout, whatever
# the pin placer chose for this netlist.
if {![info exists ::env(PIN_REFERENCE_DEF)] || ![file exists $::env(PIN_REFERENCE_DEF)]} {
  error "floorplan: PIN_REFERENCE_DEF names no layout"
}
set handle [open $::env(PIN_REFERENCE_DEF)]
set text [read $handle]
close $handle

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> reference_dbu]} {
  error "floorplan: no units in $::env(PIN_REFERENCE_DEF)"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "floorplan: no PINS section in $::env(PIN_REFERENCE_DEF)"
}

# Read each signal pin's one shape and its placement
set scale [expr {double($dbu) / $reference_dbu}]
foreach entry [split $section ";"] {
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} {
    continue
  }
  if {[regexp {USE (POWER|GROUND)} $entry]} {
    continue
  }
  set shapes [regexp -all {\+ LAYER } $entry]
  if {$shapes != 1 || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\s*$} \
        $entry -> layer x1 y1 x2 y2 x y]} {
    error "floorplan: pin $name of the reference has $shapes shapes or is not placed north"
  }
  set reference_pin($name) [list $layer \
    [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
    [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]]
}

# Move each pin onto its reference
set moved 0
set tech [ord::get_db_tech]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$bterm getName]]
  if {![info exists reference_pin($name)]} {
    error "floorplan: port $name is not in the reference layout"
  }
  lassign $reference_pin($name) layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "floorplan: no layer $layer_name for port $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  unset reference_pin($name)
  incr moved
}
if {[array size reference_pin]} {
  error "floorplan: the reference has ports that this netlist lacks: [lsort [array names reference_pin]]"
}
puts "floorplan: $moved pins copied from $::env(PIN_REFERENCE_DEF)"
