# The netlist of a database in the form that eco/netlist_patch.py reads: the control region,
# the ports, the clock nets and every instance with its pins and their nets. Spare cells and the
# tie cells that hold their inputs are left out, so that the patch neither reads their constant
# outputs nor counts them as logic of the design; a spare flip-flop's output net then has no
# driver in the dump, which only the scan pins read, and those are never compared.
proc eco_dump_netlist {path control_box} {
  set block [ord::get_db_block]
  set out [open $path w]
  puts $out "R\t[join $control_box \t]\t[$block getDbUnitsPerMicron]"
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    puts $out "P\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { puts $out "C\t[$net getName]" }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend pins "[[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
    }
    if {![llength $pins]} continue
    puts $out [join [list I [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] {*}$pins] \t]
  }
  close $out
}

# The control region's box in database units.
proc eco_control_box {} {
  global control_region
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $control_region x0 y0 x1 y1
  return [list [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
               [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]]
}

# Runs the patch finder on a dump against the revised revision's synthesized netlist.
proc eco_find_patch {dump revised patch} {
  set cell_libraries [lsearch -all -inline $::env(LIB_FILES) *sky130_fd_sc_hd__*]
  set macro_libraries [lsearch -all -inline -not $::env(LIB_FILES) *sky130_fd_sc_hd__*]
  puts [exec python3 eco/netlist_patch.py --database $dump --revised $revised \
    --liberty [lindex $cell_libraries 0] --macro-liberty {*}$macro_libraries --patch $patch]
}

# The patch as dictionaries: cells (name -> master), flops (name -> {master peers}),
# pins (name -> {pin net}) for new cells and flops, rewired (list of {inst pin net}), removed,
# new nets and changed endpoints.
proc eco_read_patch {path} {
  set patch [dict create cells {} flops {} pins {} rewired {} removed {} nets {} changed {}]
  set in [open $path]
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      changed { dict lappend patch changed [lindex $fields 1] }
      net { dict lappend patch nets [lindex $fields 1] }
      cell { dict set patch cells [lindex $fields 1] [lindex $fields 2] }
      flop { dict set patch flops [lindex $fields 1] [list [lindex $fields 2] [lrange $fields 3 end]] }
      connect {
        lassign $fields - name pin net
        if {[dict exists $patch cells $name] || [dict exists $patch flops $name]} {
          dict set patch pins $name $pin $net
        } else {
          dict lappend patch rewired [list $name $pin $net]
        }
      }
      remove { dict lappend patch removed [lindex $fields 1] }
    }
  }
  close $in
  return $patch
}

# Where each new cell of a patch would go: the mean of one point for each of its nets, the driver
# of a net that it reads or the centre of the loads of a net that it drives. A few passes let
# cells that only meet other new cells follow them. Clock, reset and scan pins are left out, and
# every place lies inside the box, 5 um from its edge.
proc eco_patch_places {patch box} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set masters [dict get $patch cells]
  dict for {name flop} [dict get $patch flops] { dict set masters $name [lindex $flop 0] }
  set drivers [dict create]
  set readers [dict create]
  dict for {name pins} [dict get $patch pins] {
    set master [$db findMaster [dict get $masters $name]]
    dict for {pin net} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
        dict set drivers $net $name
      } else {
        dict lappend readers $net $name
      }
    }
  }
  set fixed_loads [dict create]
  foreach rewired [dict get $patch rewired] {
    lassign $rewired inst pin net
    dict lappend fixed_loads $net [[$block findInst $inst] getLocation]
  }
  lassign $box x0 y0 x1 y1
  set margin [expr {5 * $dbu}]
  set places [dict create]
  for {set pass 0} {$pass < 5} {incr pass} {
    dict for {name pins} [dict get $patch pins] {
      set master [$db findMaster [dict get $masters $name]]
      set points {}
      dict for {pin net} $pins {
        if {$pin in {CLK RESET_B SET_B SCD SCE}} continue
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
          set xys [expr {[dict exists $fixed_loads $net] ? [dict get $fixed_loads $net] : {}}]
          if {[dict exists $readers $net]} {
            foreach reader [dict get $readers $net] {
              if {[dict exists $places $reader]} { lappend xys [dict get $places $reader] }
            }
          }
          if {[llength $xys]} {
            set sx 0; set sy 0
            foreach xy $xys { incr sx [lindex $xy 0]; incr sy [lindex $xy 1] }
            lappend points [list [expr {$sx / [llength $xys]}] [expr {$sy / [llength $xys]}]]
          }
        } elseif {[dict exists $drivers $net]} {
          if {[dict exists $places [dict get $drivers $net]]} {
            lappend points [dict get $places [dict get $drivers $net]]
          }
        } else {
          set xy [eco_driver_xy [$block findNet $net]]
          if {[llength $xy]} { lappend points $xy }
        }
      }
      if {![llength $points]} continue
      set sx 0; set sy 0
      foreach xy $points { incr sx [lindex $xy 0]; incr sy [lindex $xy 1] }
      set x [expr {min(max($sx / [llength $points], $x0 + $margin), $x1 - $margin)}]
      set y [expr {min(max($sy / [llength $points], $y0 + $margin), $y1 - $margin)}]
      dict set places $name [list $x $y]
    }
  }
  return $places
}

# The place of a net's driver: its instance, or the middle of its port.
proc eco_driver_xy {net} {
  if {$net eq "NULL"} { return {} }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    if {$found} { return [list $x $y] }
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}
