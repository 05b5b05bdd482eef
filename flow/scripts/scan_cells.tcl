# Scan cells of the kit

# Return the flops that have no scan input yet
proc scan_flops {} {
  set flops {}
  foreach cell [all_registers -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] ne "NULL"} {
      continue
    }
    lappend flops $inst
  }
  return $flops
}

# Return the scan twin of a flop master
# The kit names a scan flop after its plain flop with an s before the
# function (sg13g2_dfrbp_1 and sg13g2_sdfrbp_1). The twin must keep every pin
# of the flop and add the scan data and enable pins.
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^([^_]+_)(.+)$} $name -> prefix function]} {
    error "scan: cannot read the cell name $name"
  }
  set twin [[ord::get_db] findMaster ${prefix}s$function]
  if {$twin eq "NULL"} {
    error "scan: $name has no scan twin ${prefix}s$function"
  }
  set pins {SCD SCE}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  foreach pin $pins {
    if {[$twin findMTerm $pin] eq "NULL"} {
      error "scan: [$twin getName] lacks pin $pin of $name"
    }
  }
  return $twin
}
