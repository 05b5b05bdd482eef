# Routed lengths for the RC correlation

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
    puts "rc: missing input $path"
    exit 1
  }
  return $path
}

set platform [setting PLATFORM_DIR [file join $root build platform ihp-sg13g2]]
set def [setting RC_DEF [file join $results 6_final.def]]
set work [setting RC_WORK [file join $root build correlation]]
set extract [setting RC_EXTRACT 0]
set rules [setting RC_RULES [file join $platform rcx_patterns.rules]]
file mkdir $work

# Read the routed layout
set handle [open [file join $root design.json]]
set design [json::json2dict [read $handle]]
close $handle
read_lef [need [file join $platform lef sg13g2_tech.lef]]
read_lef [need [file join $platform lef sg13g2_stdcell.lef]]
foreach macro [dict get $design macros] {
  read_lef [need [file join $platform lef $macro.lef]]
}
puts "rc: reading $def"
read_def [need $def]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Extract afresh when asked
# The extraction uses model 0 of the rules file, the one the flow's final
# step uses.
if {$extract} {
  set spef [file join $work 6_final_rcx.spef]
  puts "rc: extracting with [need $rules]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  puts "rc: wrote $spef"
}

# List the routing and cut layers
set metals {}
set cuts {}
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING {
      lappend metals [$layer getName]
    }
    CUT {
      lappend cuts [$layer getName]
    }
  }
}

# Count the cuts of each via master
proc via_cuts {via} {
  set layer ""
  set count 0
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
      set layer [$box_layer getName]
      incr count
    }
  }
  return [list $layer $count]
}

# Walk the wires of every signal and clock net
# A segment's shape is extended by half its width at each end, so the
# centerline length is its long side less its short side. A via counts as
# one over its cuts, the share of one cut's resistance that it adds.
set lengths_file [file join $work rc_lengths.tsv]
set handle [open $lengths_file w]
puts $handle [join [concat net use $metals $cuts [lmap cut $cuts {string cat $cut _vias}]] "\t"]
set walked 0
set started [clock seconds]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach name [concat $metals $cuts] {
    set length($name) 0
    set conductance($name) 0.0
  }
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {![info exists cut_of($via)]} {
          set cut_of($via) [via_cuts $via]
        }
        lassign $cut_of($via) cut count
        if {$count > 0} {
          incr length($cut)
          set conductance($cut) [expr {$conductance($cut) + 1.0 / $count}]
        }
      } else {
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        incr length([[$piece cget -layer] getName]) [expr {abs($dx - $dy)}]
      }
    }
  }
  rename $walker ""
  set row [list [$net getName] $use]
  foreach metal $metals {
    lappend row [format %.3f [expr {double($length($metal)) / $dbu}]]
  }
  foreach cut $cuts {
    lappend row [format %.3f $conductance($cut)]
  }
  foreach cut $cuts {
    lappend row $length($cut)
  }
  puts $handle [join $row "\t"]
  incr walked
  if {$walked % 10000 == 0} {
    puts "rc: $walked nets walked, [expr {[clock seconds] - $started}] s"
  }
}
close $handle
puts "rc: $walked nets written to $lengths_file"
