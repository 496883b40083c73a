# HALOS
# Timing-driven global placement puts some of its repair buffers inside a macro's halo, where the
# rows are cut (8 buffers in a trial placement of the grade). Each cell there moves to the nearest
# place outside the halo, so that legalisation moves it only a little and the globally placed
# database keeps the floorplan's keep-outs.
source flow/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(($halo + 0.5) * $dbu)}]

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                         [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set moves [list [list [expr {[$box xMax] - $x0}] [expr {$x0 - $width}] [$box yMin]] \
                    [list [expr {$x1 - [$box xMin]}] $x1 [$box yMin]] \
                    [list [expr {[$box yMax] - $y0}] [$box xMin] [expr {$y0 - $height}]] \
                    [list [expr {$y1 - [$box yMin]}] [$box xMin] $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
    $inst setLocation $x $y
    incr cleared
  }
}
utl::info FLW 915 "Halos: $cleared cells moved out of the macro halos."
