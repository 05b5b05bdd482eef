#!/usr/bin/env tclsh
# Platform set-up for tse

set here [file dirname [file normalize [info script]]]
if {[llength $argv] != 1} {
  puts stderr "usage: tclsh make_platform.tcl OUTPUT_DIR"
  exit 2
}
set out [file normalize [lindex $argv 0]]

proc fail {text} {
  puts stderr "platform: $text"
  exit 1
}

proc words {args} {
  set all {}
  foreach list $args {
    lappend all {*}$list
  }
  return [join $all " "]
}

proc read_table {path} {
  set handle [open $path]
  set lines [lsearch -all -inline -not -glob [split [string trimright [read $handle] "\n"] "\n"] "#*"]
  close $handle
  set header [split [lindex $lines 0] "\t"]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach name $header value [split $line "\t"] {
      dict set row $name $value
    }
    lappend rows $row
  }
  return $rows
}

# Find the kit
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set kit [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
foreach path [list $kit $sram] {
  if {![file isdirectory $path]} {
    fail "missing $path"
  }
}
puts "platform: kit $kit"
source [file join $here settings.tcl]

# Read the kit's cell names
set handle [open [file join $kit lib sg13g2_stdcell_slow_1p08V_125C.lib]]
set liberty [read $handle]
close $handle
set matches [regexp -all -inline -- {cell *\(\s*"?(sg13g2_\w+)"?\s*\)} $liberty]
set kit_cells [lsort -unique [lmap {whole name} $matches {set name}]]
if {[llength $kit_cells] < 50} {
  fail "found only [llength $kit_cells] cells in the kit's slow Liberty"
}

# Read the kit's own lists from its make settings
set handle [open [file join $kit config.mk]]
set kit_config [read $handle]
close $handle
regsub -all {\\\n} $kit_config { } joined
proc kit_list {text name} {
  if {![regexp -line -- "^export $name\\s*\[?+\]?=(.*)\$" $text -> value]} {
    fail "the kit's config.mk has no $name"
  }
  return [string trim $value]
}
set kit_dont_use [kit_list $joined DONT_USE_CELLS]
set kit_fill [kit_list $joined FILL_CELLS]
puts "platform: kit dont-use $kit_dont_use"
puts "platform: kit fill $kit_fill"

# Check the lists against the kit
foreach list_name {extra_dont_use hold_cells scan_cells clock_buffers clock_inverters fill_cells tap_cells} {
  foreach cell [set $list_name] {
    if {$cell ni $kit_cells} {
      fail "$cell of $list_name is not a cell of the kit"
    }
  }
}
foreach cell $fill_cells {
  if {$cell ni $kit_fill} {
    fail "$cell is not one of the kit's fill cells, and the set-up may only remove from that list"
  }
}
set dont_use [words $kit_dont_use $extra_dont_use]
foreach cell [concat $clock_buffers $clock_inverters] {
  if {$cell in $dont_use} {
    fail "clock cell $cell is barred"
  }
}

# Check the RC table against the kit
# The table is fitted to the kit's own extraction rules, so each layer and
# via of the kit's RC set-up must have a positive value, and each via its
# technology LEF resistance per cut within 10%.
set handle [open [file join $kit setRC.tcl]]
set kit_rc [read $handle]
close $handle
set handle [open [file join $kit lef sg13g2_tech.lef]]
regsub -all -line {#.*$} [read $handle] {} tech_lef
close $handle
set rc_rows [read_table [file join $here layer_rc.tsv]]
set rc_layers [lmap row $rc_rows {dict get $row layer}]
set kit_layers [lmap {whole name} [regexp -all -inline -- {set_layer_rc -(?:layer|via) (\S+)} $kit_rc] {set name}]
foreach layer [concat $kit_layers signal clock] {
  if {$layer ni $rc_layers} {
    fail "layer_rc.tsv has no row for $layer, which the kit's RC set-up names"
  }
}
foreach row $rc_rows {
  set layer [dict get $row layer]
  set resistance [dict get $row resistance_kohm_per_um]
  set capacitance [dict get $row capacitance_pf_per_um]
  if {$layer ni [concat $kit_layers signal clock]} {
    fail "$layer of layer_rc.tsv is not a layer of the kit's RC set-up"
  }
  if {![string is double -strict $resistance] || $resistance <= 0} {
    fail "$layer resistance '$resistance' is not a positive number"
  }
  if {[string match *Via* $layer]} {
    if {![regexp -- "LAYER $layer\\s.*?RESISTANCE\\s+(\\S+)\\s*;" $tech_lef -> lef_ohms]} {
      fail "the technology LEF gives no resistance for $layer"
    }
    if {abs($resistance * 1e3 / $lef_ohms - 1) > 0.10} {
      fail "$layer resistance [expr {$resistance * 1e3}] ohm is not within 10% of the technology LEF's $lef_ohms ohm a cut"
    }
  } elseif {![string is double -strict $capacitance] || $capacitance <= 0} {
    fail "$layer capacitance '$capacitance' is not a positive number"
  }
}

# Check the stage margins
if {[catch {exec tclsh [file join $here check_margins.tcl] [file join $here margins.tsv] >@ stdout 2>@ stderr}]} {
  fail "the stage margins fail their check"
}

# Start an empty copy
set work $out.new
file delete -force $work
file mkdir $work

# Link the kit's files
foreach path [glob -directory $kit *] {
  set name [file tail $path]
  if {$name in {config.mk setRC.tcl make_tracks.tcl fastroute.tcl tapcell.tcl fill.json lef lib gds cdl verilog}} {
    continue
  }
  file link -symbolic [file join $work $name] $path
}
foreach folder {lef lib gds cdl verilog} {
  file mkdir [file join $work $folder]
  foreach path [glob -nocomplain -directory [file join $kit $folder] *] {
    file link -symbolic [file join $work $folder [file tail $path]] $path
  }
}

# Add the 512x32 SRAM, which only the PDK ships
set macro RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_files [list \
  lef $macro.lef \
  lib ${macro}_slow_1p08V_125C.lib \
  lib ${macro}_typ_1p20V_25C.lib \
  lib ${macro}_fast_1p32V_m55C.lib \
  gds $macro.gds \
  cdl $macro.cdl \
  verilog $macro.v]
foreach {folder name} $sram_files {
  set source [file join $sram $folder $name]
  if {![file exists $source]} {
    fail "missing $source"
  }
  set target [file join $work $folder $name]
  if {![file exists $target]} {
    file link -symbolic $target $source
  }
}

# Write the layer RC
set handle [open [file join $work setRC.tcl] w]
puts $handle "# Layer RC for tse, generated by flow/tech/make_platform.tcl from flow/tech/layer_rc.tsv"
foreach row $rc_rows {
  set layer [dict get $row layer]
  set resistance [dict get $row resistance_kohm_per_um]
  set capacitance [dict get $row capacitance_pf_per_um]
  if {$layer in {signal clock}} {
    puts $handle "set_wire_rc -$layer -resistance $resistance -capacitance $capacitance"
  } elseif {[string match *Via* $layer]} {
    puts $handle "set_layer_rc -via $layer -resistance $resistance"
  } else {
    puts $handle "set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance"
  }
}
close $handle

# Write the metal fill rules without the chip's layers
set fill_rules [file join $kit fill.json]
foreach layer $fill_removed_layers {
  if {[catch {exec grep -q "\"$layer\"" $fill_rules}]} {
    fail "the kit's fill rules have no layer $layer to leave out"
  }
}
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
for layer in sys.argv[3:]:
    del rules["layers"][layer]
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $fill_rules [file join $work fill.json] {*}$fill_removed_layers

# Write the routing tracks
set handle [open [file join $kit make_tracks.tcl]]
set kit_tracks [split [read $handle] "\n"]
close $handle
set handle [open [file join $work make_tracks.tcl] w]
puts $handle "# Routing tracks for tse, generated by flow/tech/make_platform.tcl"
foreach layer $track_layers {
  puts $handle "make_tracks $layer -x_offset 0.0 -x_pitch $track_x_pitch -y_offset 0.0 -y_pitch $track_y_pitch"
}
foreach line $kit_tracks {
  if {[regexp {^make_tracks (\S+)} $line -> layer] && $layer ni $track_layers} {
    puts $handle $line
  }
}
close $handle

# Write the global routing layers
set handle [open [file join $work fastroute.tcl] w]
puts $handle "# Global routing layers for tse, generated by flow/tech/make_platform.tcl"
foreach {layer share} $layer_adjustment {
  puts $handle "set_global_routing_layer_adjustment $layer $share"
}
puts $handle "set_routing_layers -signal $min_routing_layer-$max_routing_layer"
close $handle

# Write the rows set-up without taps
set handle [open [file join $work tapcell.tcl] w]
puts $handle "# Rows for tse, generated by flow/tech/make_platform.tcl"
if {[llength $tap_cells]} {
  fail "tap cells are listed, but the rows set-up places none"
}
puts $handle "cut_rows"
close $handle

# Write the platform settings
set handle [open [file join $work config.mk] w]
puts $handle "# Platform ihp-sg13g2 for tse, generated by flow/tech/make_platform.tcl"
puts $handle "include [file join $kit config.mk]"
puts $handle ""
puts $handle "export DONT_USE_CELLS = [words $dont_use $hold_cells]"
puts $handle "export HOLD_ONLY_CELLS = [words $hold_cells]"
puts $handle "export SCAN_CELLS = [words $scan_cells]"
puts $handle "export CTS_BUF_LIST = [words $clock_buffers]"
puts $handle "export CTS_INV_LIST = [words $clock_inverters]"
puts $handle "export FILL_CELLS = [words $fill_cells]"
puts $handle "export TAP_CELL_NAME = [words $tap_cells]"
puts $handle "export TAPCELL_TCL = \$(PLATFORM_DIR)/tapcell.tcl"
puts $handle "export MAKE_TRACKS = \$(PLATFORM_DIR)/make_tracks.tcl"
puts $handle "export FASTROUTE_TCL = \$(PLATFORM_DIR)/fastroute.tcl"
puts $handle "export MIN_ROUTING_LAYER = $min_routing_layer"
puts $handle "export MAX_ROUTING_LAYER = $max_routing_layer"
close $handle

# Replace the old copy
file delete -force $out
file rename $work $out
puts "platform: wrote $out"
