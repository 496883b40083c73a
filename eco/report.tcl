read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

set base [dict create]
set in [open $::env(OBJECTS_DIR)/eco/base_cells.txt]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  dict set base [lindex $fields 0] [lrange $fields 1 end]
}
close $in

# CHANGES AGAINST THE BASE REVISION
# Filler is placed afresh, so it is left out on both sides.
set kinds {added removed resized moved}
foreach kind $kinds {
  set changes($kind) {}
}
set seen [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $base $name]} {
    lappend changes(added) "$name $master"
    continue
  }
  lassign [dict get $base $name] base_master x y orient
  if {$base_master ne $master} {
    lappend changes(resized) "$name $base_master $master"
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changes(moved) "$name $x $y $orient -> [join [$inst getLocation]] [$inst getOrient]"
  }
}
dict for {name fields} $base {
  if {![dict exists $seen $name]} {
    lappend changes(removed) "$name [lindex $fields 0]"
  }
}

set out [open $::env(REPORTS_DIR)/6_eco_cells.rpt w]
puts $out "Base revision: $::env(ECO_BASE_VARIANT)"
foreach kind $kinds {
  puts $out [format "cells %-8s %5d" $kind [llength $changes($kind)]]
}
puts $out [format "added plus moved %5d (at most 200)" [expr {[llength $changes(added)] + [llength $changes(moved)]}]]
foreach kind $kinds {
  puts $out "\n[string toupper $kind]"
  foreach change [lsort $changes($kind)] {
    puts $out "  $change"
  }
}
close $out
utl::info FLW 995 "ECO cells: [join [lmap kind $kinds {format "%d %s" [llength $changes($kind)] $kind}] {, }]."
if {[llength $changes(added)] + [llength $changes(moved)] > 200} {
  utl::error FLW 996 "ECO cells: more than 200 cells added or moved."
}
