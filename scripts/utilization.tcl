# Core utilization of tse

package require json

set root [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build pnr results ihp-sg13g2 tse base]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {path} {
  if {![file exists $path]} {
    puts "utilization: missing input $path"
    exit 1
  }
  return $path
}

# Target of the plan
# The outline was sized for 52% at RTL freeze (51.97% on the first layout)
# and is fixed since. A later netlist may fill it less, never more: the
# floorplan must be the frozen core and stay within the target and its
# rounding tolerance, half a row over the core height plus half a site over
# its width, relative.
set target 52.0
set frozen_core "3838.56 x 960.12 um"

set platform [setting PLATFORM_DIR [file join $root build platform ihp-sg13g2]]
set floorplan_def [setting UTILIZATION_FLOORPLAN_DEF [file join $root build correlation 2_floorplan.def]]
set final_def [setting UTILIZATION_FINAL_DEF [file join $results 6_final.def]]
set handle [open [file join $root design.json]]
set design [json::json2dict [read $handle]]
close $handle
set lefs [list [file join $platform lef sg13g2_tech.lef] [file join $platform lef sg13g2_stdcell.lef]]
foreach macro [dict get $design macros] {
  lappend lefs [file join $platform lef $macro.lef]
}
foreach path [concat $lefs [list $floorplan_def $final_def]] {
  need $path
}

# Sum the areas of one layout
# Each layout goes into a database of its own, so that both can be read in
# one session.
proc measure {def} {
  set db [odb::dbDatabase_create]
  foreach lef $::lefs {
    odb::read_lef $db $lef
  }
  puts "utilization: reading $def"
  odb::read_def [$db getTech] $def
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach part {macro cell antenna fill decap} {
    dict set parts $part area 0.0
    dict set parts $part count 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set part macro
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
      set part antenna
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set part [expr {[string match *decap* [$master getName]] ? "decap" : "fill"}]
    } else {
      set part cell
    }
    dict set parts $part area [expr {[dict get $parts $part area] + $area}]
    dict set parts $part count [expr {[dict get $parts $part count] + 1}]
  }
  set core [$block getCoreArea]
  set width [expr {([$core xMax] - [$core xMin]) / $dbu}]
  set height [expr {([$core yMax] - [$core yMin]) / $dbu}]
  dict set parts core area [expr {$width * $height}]
  set site [[lindex [$block getRows] 0] getSite]
  dict set parts rounding [expr {([$site getHeight] / $height + [$site getWidth] / $width) / 2 / $dbu}]
  dict set parts core size [format "%.2f x %.2f um" $width $height]
  set used [expr {[dict get $parts cell area] + [dict get $parts antenna area] + [dict get $parts macro area]}]
  dict set parts utilization [expr {100.0 * $used / [dict get $parts core area]}]
  odb::dbDatabase_destroy $db
  return $parts
}

set floorplan [measure $floorplan_def]
set final [measure $final_def]

# Print the parts
puts ""
puts [format "%-30s %9s %14s %9s %14s" part floorplan "area (um2)" final "area (um2)"]
foreach {part label} {
  cell "standard cells"
  antenna "antenna diodes"
  macro "macros"
  fill "fill, left out"
  decap "decap, left out"
} {
  puts [format "%-30s %9d %14.1f %9d %14.1f" $label \
    [dict get $floorplan $part count] [dict get $floorplan $part area] \
    [dict get $final $part count] [dict get $final $part area]]
}
puts [format "%-30s %9s %14.1f %9s %14.1f" "core [dict get $final core size]" "" \
  [dict get $floorplan core area] "" [dict get $final core area]]
puts [format "%-30s %24.2f%% %23.2f%%" "utilization" [dict get $floorplan utilization] [dict get $final utilization]]
set growth [expr {[dict get $final cell area] / [dict get $floorplan cell area] - 1}]
puts [format "%-30s %49s" "cell area added after floorplan" [format "%.1f%%" [expr {100 * $growth}]]]
puts ""

# Judge the floorplan
set utilization [dict get $floorplan utilization]
set tolerance [expr {$target * [dict get $floorplan rounding]}]
set ok [expr {$utilization <= $target + $tolerance}]
puts [format "%s  floorplan utilization %.2f%%, at most the frozen outline's target %.1f%% and %.2f point" \
  [expr {$ok ? "PASS" : "FAIL"}] $utilization $target $tolerance]
if {[dict get $floorplan core size] ne $frozen_core} {
  puts "FAIL  the floorplan's core [dict get $floorplan core size] is not the frozen $frozen_core"
  set ok 0
}
puts [format "info  final utilization %.2f%%, with repair and the clock tree" [dict get $final utilization]]
if {[dict get $floorplan core size] ne [dict get $final core size]} {
  puts "FAIL  the final core [dict get $final core size] differs from the floorplan's [dict get $floorplan core size]"
  set ok 0
}
exit [expr {!$ok}]
