# Clock and scan pins of the patch's new registers
# Sourced by patch_layout.tcl once the new cells are placed.

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Group the new registers by clock, at most eight near each other
set groups {}
set clock_of {}
foreach entry $patch_clocks {
  lassign $entry name key
  dict lappend clock_members $key $name
  dict set clock_of $name $key
}
dict for {key members} $clock_members {
  set left $members
  while {[llength $left]} {
    set seed [lindex [lsort -real -index 1 [lmap name $left {list $name [lindex [inst_center [dict get $new_cells $name]] 0]}]] 0 0]
    set seed_point [inst_center [dict get $new_cells $seed]]
    set ranked [lsort -real -index 1 [lmap name $left {list $name [distance $seed_point [inst_center [dict get $new_cells $name]]]}]]
    set group [lmap pair [lrange $ranked 0 [expr {$fanout_limit - 1}]] {lindex $pair 0}]
    set group [lsort -command {apply {{a b} {
      set xa [lindex [inst_center [dict get $::new_cells $a]] 0]
      set xb [lindex [inst_center [dict get $::new_cells $b]] 0]
      expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}
    }}} $group]
    lappend groups [list $key $group]
    set rest {}
    foreach name $left {
      if {$name ni $group} {
        lappend rest $name
      }
    }
    set left $rest
  }
}
record "[llength $groups] groups of new registers"

# Find the leaf buffers of each clock
# A leaf net drives register clock pins; its buffer's input net is the
# parent that a new leaf buffer joins, so that the new registers see the
# latency of the leaves beside them.
set leaf_buffers {}
dict for {key members} $clock_members {
  set leaves {}
  foreach net_name [dict get $patch_nets $key] {
    set net [find_net $net_name]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} {
        set drives_registers 1
        break
      }
    }
    set driver [driver_of $net]
    if {!$drives_registers || $driver eq {}} {
      continue
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    lappend leaves $buffer
  }
  if {[llength $leaves] == 0} {
    error "patch: clock $key has no leaf buffer"
  }
  dict set leaf_buffers $key $leaves
}

# Add a leaf buffer for each group on the parent net of its nearest leaf
set clock_count 0
foreach entry $groups {
  lassign $entry key group
  set xs 0.0
  set ys 0.0
  foreach name $group {
    lassign [inst_center [dict get $new_cells $name]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set center [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
  set ranked [lsort -real -index 1 [lmap buffer [dict get $leaf_buffers $key] {list $buffer [distance $center [inst_center $buffer]]}]]
  set chosen {}
  foreach pair [lrange $ranked 0 29] {
    set buffer [lindex $pair 0]
    set parent [[$buffer findITerm A] getNet]
    if {[net_loads $parent] < $fanout_limit} {
      set chosen $buffer
      break
    }
  }
  if {$chosen eq {}} {
    error "patch: no leaf of clock $key near [lindex $group 0] has a parent with spare fanout"
  }
  set parent [[$chosen findITerm A] getNet]
  set leaf [odb::dbInst_create $block [$chosen getMaster] rev2_clock_buffer_[incr clock_count]]
  set leaf_net [odb::dbNet_create $block rev2_clock_net_$clock_count]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $parent
  [$leaf findITerm X] connect $leaf_net
  foreach name $group {
    [[dict get $new_cells $name] findITerm CLK] connect $leaf_net
  }
  place_cell $leaf $center clock
  dict set new_cells [$leaf getName] $leaf
  touch $parent
  touch $leaf_net
  record "clock leaf [$leaf getName] ([[$chosen getMaster] getName]) on [$parent getName] beside [$chosen getName], [llength $group] registers"
}

# Trace the chains from the scan inputs
# Each chain is followed from its port through buffers to the scan data pin
# of the next register, so the order and length of every chain are known.
proc next_in_chain {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm $current]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
        return [list flop $inst $iterm]
      }
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return {}
}

proc trace_chains {} {
  set chains {}
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set members {}
    set net [$bterm getNet]
    while {1} {
      set step [next_in_chain $net]
      if {$step eq {}} {
        error "patch: chain $chain breaks after [llength $members] registers"
      }
      if {[lindex $step 0] eq "port"} {
        break
      }
      set inst [lindex $step 1]
      lappend members $inst
      set net [[$inst findITerm Q] getNet]
    }
    dict set chains $chain $members
  }
  return $chains
}

set chains [trace_chains]
set successor {}
dict for {chain members} $chains {
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    if {$index + 1 < [llength $members]} {
      dict set successor [$inst getName] [lindex $members [expr {$index + 1}]]
    }
  }
}
record "chains before: [join [lmap {chain members} $chains {format %s:%d $chain [llength $members]}] { }]"

# Stitch the new registers into the chains of their clock
# The registers of a clock are split by place into one part a chain, with
# sizes that differ by one at most, so that the chains stay balanced. Each
# part goes into the chain that passes nearest to it, between a start
# register and its successor, whose scan data pin moves to the part's last
# register.
dict for {key members} $clock_members {
  set clock_nets {}
  foreach net_name [dict get $patch_nets $key] {
    dict set clock_nets $net_name 1
  }
  set own {}
  dict for {chain chain_members} $chains {
    foreach inst $chain_members {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net ne "NULL" && [dict exists $clock_nets [$clock_net getName]]} {
        lappend own $chain
        break
      }
    }
  }
  if {[llength $own] == 0} {
    error "patch: no chain runs on clock $key"
  }
  set ordered [lmap pair [lsort -real -index 1 [lmap name $members {list $name [lindex [inst_center [dict get $new_cells $name]] 0]}]] {lindex $pair 0}]
  set count [llength $ordered]
  set parts [llength $own]
  set first 0
  set free $own
  for {set part 0} {$part < $parts} {incr part} {
    set size [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
    set group [lrange $ordered $first [expr {$first + $size - 1}]]
    incr first $size
    if {[llength $group] == 0} {
      continue
    }
    set xs 0.0
    set ys 0.0
    foreach name $group {
      lassign [inst_center [dict get $new_cells $name]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set center [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
    set best {}
    set best_distance {}
    foreach chain $free {
      foreach inst [dict get $chains $chain] {
        if {![dict exists $successor [$inst getName]]} {
          continue
        }
        set span [distance $center [inst_center $inst]]
        if {$best eq {} || $span < $best_distance} {
          set best $inst
          set best_distance $span
          set best_chain $chain
        }
      }
    }
    set free [lsearch -all -inline -not -exact $free $best_chain]
    set after [dict get $successor [$best getName]]
    set pin [$after findITerm SCD]
    set previous [$pin getNet]
    $pin disconnect
    foreach name $group {
      set inst [dict get $new_cells $name]
      [$inst findITerm SCD] connect $previous
      touch $previous
      set previous [[$inst findITerm Q] getNet]
    }
    $pin connect $previous
    touch $previous
    record [format "chain %s: %d registers after %s, %.0f um from their center" $best_chain [llength $group] \
      [$best getName] [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
  }
}

# Join each scan enable to the nearest enable net with room
set enable_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [is_scan_flop $inst]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
      dict set enable_nets [$net getName] 1
    }
  }
}
dict set patch_nets scan_enable [dict keys $enable_nets]
join_signal scan_enable [lmap entry $patch_clocks {[dict get $new_cells [lindex $entry 0]] findITerm SCE}]
record "[expr {$extra_count - $buffer_count - $tie_count}] buffers added for scan enable"

# Check the chains again from their ports
set chains [trace_chains]
set total 0
dict for {chain members} $chains {
  incr total [llength $members]
}
record "chains after: [join [lmap {chain members} $chains {format %s:%d $chain [llength $members]}] { }], $total registers"
