# Picture of the layout

foreach name {IMAGE_DEF IMAGE_FILE TECH_LEF SC_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "picture: $name is not set"
  }
}

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

# Pick the view
# The rails cover the rows at this scale, so the supply nets are shown only
# when IMAGE_SUPPLY is 1. IMAGE_AREA takes x1 y1 x2 y2 in microns.
set options {}
if {!([info exists ::env(IMAGE_SUPPLY)] && $::env(IMAGE_SUPPLY))} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  lappend options -area $::env(IMAGE_AREA)
}

# Mark the cells named in IMAGE_MARK, one name a line
if {[info exists ::env(IMAGE_MARK)] && $::env(IMAGE_MARK) ne ""} {
  set handle [open $::env(IMAGE_MARK)]
  set marked 0
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      gui::highlight_inst $name 0
      incr marked
    }
  }
  close $handle
  puts "picture: $marked cells marked"
}

# Save it about 1000 pixels wide
# The viewer leaves out cells under a pixel tall, so a wide die gets a few
# more pixels, up to 1.25 a row.
set block [ord::get_db_block]
set width 1000
set row [lindex [$block getRows] 0]
if {$row ne ""} {
  set span [expr {[[$block getDieArea] dx]}]
  if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
    set span [expr {([lindex $::env(IMAGE_AREA) 2] - [lindex $::env(IMAGE_AREA) 0]) * [$block getDbUnitsPerMicron]}]
  }
  set width [expr {max($width, int(ceil(1.25 * $span / [[$row getSite] getHeight])))}]
}
save_image -width $width {*}$options $::env(IMAGE_FILE)
puts "picture: wrote $::env(IMAGE_FILE)"
