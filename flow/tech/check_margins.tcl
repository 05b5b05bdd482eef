#!/usr/bin/env tclsh
# Stage margin table check

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh check_margins.tcl MARGINS.tsv"
  exit 2
}
set margin_file [lindex $argv 0]

proc fail {text} {
  puts stderr "margins: $text"
  exit 1
}

# Read the table
if {![file isfile $margin_file]} {
  fail "missing $margin_file"
}
set handle [open $margin_file]
set margin_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set number 1
while {[string match "#*" [lindex $margin_lines 0]]} {
  set margin_lines [lrange $margin_lines 1 end]
  incr number
}
set margin_columns {stage setup_margin_ns hold_margin_ns reason}
if {[lindex $margin_lines 0] ne [join $margin_columns "\t"]} {
  fail "$margin_file line $number header '[lindex $margin_lines 0]' is not the tab-separated [join $margin_columns {, }]"
}

# Read one row per stage
set margin_stages {place cts grt route}
set margin_rows [dict create]
foreach line [lrange $margin_lines 1 end] {
  incr number
  set fields [split $line "\t"]
  set stage [lindex $fields 0]
  if {[llength $fields] != [llength $margin_columns]} {
    fail "$margin_file line $number has [llength $fields] tab-separated columns, not [llength $margin_columns]"
  }
  if {$stage ni $margin_stages} {
    fail "$margin_file line $number stage '$stage' is not one of the flow's stages [join $margin_stages {, }]"
  }
  if {[dict exists $margin_rows $stage]} {
    fail "$margin_file line $number repeats stage $stage"
  }
  dict set margin_rows $stage $fields
}

# Check each stage's values
# The setup margin may move by a tenth of the 8.68 ns core period either way.
set setup_limit 0.87
set hold_limit 0.3
set minimum_words 3
foreach stage $margin_stages {
  if {![dict exists $margin_rows $stage]} {
    fail "$margin_file has no row for stage $stage"
  }
  lassign [dict get $margin_rows $stage] -> setup hold reason
  foreach {column value} [list setup_margin_ns $setup hold_margin_ns $hold] {
    if {![regexp {^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$} $value]} {
      fail "$margin_file stage $stage $column '$value' is not a number"
    }
  }
  if {$setup < -$setup_limit || $setup > $setup_limit} {
    fail "$margin_file stage $stage setup margin $setup ns is outside -$setup_limit to +$setup_limit ns"
  }
  if {$hold < 0 || $hold > $hold_limit} {
    fail "$margin_file stage $stage hold margin $hold ns is outside 0 to $hold_limit ns"
  }
  if {[string trim $reason] eq ""} {
    fail "$margin_file stage $stage has no reason"
  }
  if {[llength [regexp -all -inline {[[:alpha:]][[:alpha:]'-]*} $reason]] < $minimum_words} {
    fail "$margin_file stage $stage reason '$reason' has fewer than $minimum_words words"
  }
  puts "margins: $stage setup $setup ns, hold $hold ns"
}

puts "margins: $margin_file passes"
