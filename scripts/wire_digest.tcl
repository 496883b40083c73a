# WIRE DIGEST
# One line per signal net of WIRE_ODB: its name, the number of its wire's shapes and an MD5 digest
# of the sorted shapes (layer and box of each segment, name and origin of each via), or "none"
# for a net without a wire. scripts/wire_changes.py compares two such lists, to count the nets
# whose wires an ECO changed. Usage:
#   WIRE_ODB=6_final.odb WIRE_OUTPUT=digest.txt openroad -exit -no_init -no_splash scripts/wire_digest.tcl
package require md5
read_db $::env(WIRE_ODB)
set block [ord::get_db_block]
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set out [open $::env(WIRE_OUTPUT) w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $out "[$net getName] none"
    continue
  }
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isSegment]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes [list [$via getName] {*}[$shape getViaXY]]
      }
    }
  }
  puts $out "[$net getName] [llength $shapes] [md5::md5 -hex [join [lsort $shapes] \;]]"
}
close $out
