# Early clock at the SRAMs

# Each SRAM clock pin gets a buffer of its own, fed from the tree net that
# reaches it sram_clock_advance sooner than its leaf does. The constraints
# set the advance and must be read, with propagated clocks, before this runs.
if {![info exists sram_clock_advance] || ![info exists sram_clock_pins]} {
  error "sram clock: the constraints set no sram_clock_advance"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer_master {master} {
  set cell [get_lib_cells -quiet */[$master getName]]
  return [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc place_between {buffer net target} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return
  }
  lassign [[$driver getInst] getLocation] x1 y1
  lassign $target x2 y2
  $buffer setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# Find the feeding net of each SRAM
# Walk up the tree from the leaf buffer through buffers only, so that the
# clock keeps its sense, and stop at the first input that the clock reaches
# early enough.
set moves {}
set sram_index 0
foreach pin $sram_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set leaf_net [$iterm getNet]
  set leaf [driver_of $leaf_net]
  if {$leaf eq "NULL" || ![is_buffer_master [[$leaf getInst] getMaster]]} {
    error "sram clock: [get_full_name $pin] is not driven by a tree buffer"
  }
  set arrival [pin_arrival $iterm]
  set leaf_input [input_of [$leaf getInst]]
  set leaf_arrival [pin_arrival $leaf_input]
  set wanted [expr {$leaf_arrival - $sram_clock_advance}]
  set feed [$leaf_input getNet]
  set feed_arrival $leaf_arrival
  set levels 0
  while {$feed_arrival > $wanted} {
    set driver [driver_of $feed]
    if {$driver eq "NULL" || ![is_buffer_master [[$driver getInst] getMaster]]} {
      break
    }
    set above [input_of [$driver getInst]]
    set feed [$above getNet]
    set feed_arrival [pin_arrival $above]
    incr levels
  }
  lappend moves [list $iterm $leaf $feed $levels $arrival $feed_arrival]
}

# Give each SRAM its own buffer on that net
# The buffer takes the leaf's cell and stands halfway between the feeding
# driver and the leaf, so that it splits the new branch. Detailed placement
# legalizes it later.
set dead {}
set buffers {}
foreach move $moves {
  lassign $move iterm leaf feed levels arrival feed_arrival
  set leaf_inst [$leaf getInst]
  set master [$leaf_inst getMaster]
  set name sram_clkbuf_$sram_index
  incr sram_index
  set buffer [odb::dbInst_create $block $master $name]
  set location [$leaf_inst getLocation]
  place_between $buffer $feed $location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set input [input_of $buffer]
  set output ""
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isOutputSignal]} {
      set output $buffer_iterm
    }
  }
  set leaf_net [$leaf getNet]
  $iterm disconnect
  $iterm connect $net
  $output connect $net
  $input connect $feed

  lappend dead $leaf_net
  lappend buffers [list $iterm $input $feed $levels $arrival $buffer $location]
}

# Move buffers further up where wire eats the advance
# A branch that joins a high tree net loads it for every SRAM below, so the
# arrivals are read again after each pass.
for {set pass 1} {$pass <= 4} {incr pass} {
  set late 0
  set updated {}
  foreach item $buffers {
    lassign $item iterm input feed levels arrival buffer location
    while {[pin_arrival $iterm] > $arrival - $sram_clock_advance} {
      set driver [driver_of $feed]
      if {$driver eq "NULL" || ![is_buffer_master [[$driver getInst] getMaster]]} {
        break
      }
      set feed [[input_of [$driver getInst]] getNet]
      $input disconnect
      $input connect $feed
      place_between $buffer $feed $location
      incr levels
      incr late
    }
    lappend updated [list $iterm $input $feed $levels $arrival $buffer $location]
  }
  set buffers $updated
  if {!$late} {
    break
  }
}
foreach item $buffers {
  lassign $item iterm input feed levels arrival buffer location
  puts [format "sram clock: %-28s %2d levels up, arrival %.3f ns, was %.3f ns" \
    [[$iterm getInst] getName] $levels [pin_arrival $iterm] $arrival]
}

# Remove the tree buffers that now drive nothing
set removed 0
set dead [lsort -unique [lmap net $dead {$net getName}]]
while {[llength $dead]} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL" || [sink_count $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set above [[input_of $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend dead [$above getName]
}
puts "sram clock: [llength $moves] SRAM clock buffers added, $removed tree buffers removed"
