# REPAIR OF THE PATCHED PATHS
# Only the nets that the patch's own cells drive may be buffered, and only those cells and the
# loads of those nets may be sized (the resizer cannot buffer in front of a held load, RSZ-3006),
# so that the rest of the layout stays as it was. Returns the cells that the repair added.
proc patch_repair {cells} {
  set block [ord::get_db_block]
  set free_nets [dict create]
  set free_insts [dict create]
  foreach inst $cells {
    dict set free_insts $inst 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
      dict set free_nets $net 1
      foreach load [$net getITerms] {
        dict set free_insts [$load getInst] 1
      }
    }
  }
  set before [dict create]
  set held_insts {}
  foreach inst [$block getInsts] {
    dict set before $inst 1
    if {![dict exists $free_insts $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free_nets $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }

  # The kit's probe buffers, among others, have their output on met5, above the routing layers.
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05

  # The base revision's dont_touch cells (the clock tree) keep their mark.
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst]} { lappend added $inst }
  }
  return $added
}

# Existing nets that the patch reads keep their buffering, because a buffer that the resizer put
# on one (head_data[13], after the first extraction) drove 840 um of the SRAM data bus from a
# clkbuf_1 and reached 3.9 ns of slew once routed. Where such a net misses its slew or
# capacitance limit, its driver is sized up instead, one drive strength at a time.
proc patch_violating_nets {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set nets [dict create]
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set nets $net 1 }
  }
  return $nets
}

proc patch_upsize_drivers {cells} {
  set db [ord::get_db]
  set read_nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set read_nets $net 1
      }
    }
  }
  set resized {}
  for {set step 0} {$step < 3} {incr step} {
    set violating [patch_violating_nets]
    set count 0
    foreach net [dict keys $read_nets] {
      if {![dict exists $violating $net]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[$inst isDoNotTouch] || [lsearch -exact $cells $inst] >= 0} continue
      if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> family drive]} continue
      foreach larger {2 4 6 8 12 16} {
        if {$larger <= $drive} continue
        set master [$db findMaster ${family}_$larger]
        if {$master eq "NULL" || [lsearch -exact $::env(DONT_USE_CELLS) ${family}_$larger] >= 0} continue
        replace_cell [get_cells [$inst getName]] ${family}_$larger
        lappend resized $inst
        incr count
        break
      }
    }
    if {$count == 0} break
  }
  return [lsort -unique $resized]
}

# Only the given cells move while the placer legalises. Tie cells stay free, because the placer
# cannot keep their padding against a locked neighbour (DPL-0011); a tie cell that moves anyway
# is reported, and its nets join the nets to route again.
proc patch_legalise {cells touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set movable [dict create]
  foreach inst $cells {
    dict set movable $inst 1
  }
  set locked {}
  set ties [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $movable $inst]} continue
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      dict set ties $inst [$inst getLocation]
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {tie location} $ties {
    if {[$tie getLocation] ne $location} {
      utl::warn FLW 988 "ECO: tie cell [$tie getName] moved."
      lappend cells $tie
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
}

# Nets whose pins changed lose their wires and are routed again; nets that lost every pin go.
proc patch_unroute {touched} {
  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      continue
    }
    incr count
  }
  return $count
}
