read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# PORTS BY EDGE
# A port is on the edge that its shape touches. West and east run south to north, south and north
# run west to east.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    error "port $name has no pin shape"
  }
  foreach pin $pins {
    if {[$pin getPlacementStatus] eq "NONE"} {
      error "port $name is not placed"
    }
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$box xMin] <= [$die xMin]} {
        set edge W
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge E
        set along $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge S
        set along $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge N
        set along $x
      } else {
        error "port $name at ([expr {$x / $micron}], [expr {$y / $micron}]) um is not on the die edge"
      }
      lappend rows [list $edge $along $name $direction [[$box getTechLayer] getName] \
        [expr {$x / $micron}] [expr {$y / $micron}]]
    }
  }
}
if {[llength $rows] == 0} {
  error "the block has no signal ports"
}

# FILE
set channel [open $::env(HANDOFF_OUTPUT) w]
puts $channel "# Pin order of [$block getName], written by scripts/handoff_pins.tcl from $::env(HANDOFF_ODB)"
puts $channel [format "# die %.3f %.3f %.3f %.3f um" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
puts $channel [format "# %-4s %-24s %-9s %-6s %10s %10s" edge port direction layer x_um y_um]
set count 0
foreach edge {W S E N} {
  set on_edge [lsearch -all -inline -exact -index 0 $rows $edge]
  foreach row [lsort -real -index 1 $on_edge] {
    lassign $row edge along name direction layer x y
    puts $channel [format "  %-4s %-24s %-9s %-6s %10.3f %10.3f" $edge $name $direction $layer $x $y]
    incr count
  }
}
close $channel
puts "Wrote $count ports to $::env(HANDOFF_OUTPUT)"
