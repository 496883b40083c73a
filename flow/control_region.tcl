source flow/plan.tcl

# CONTROL REGION
# The refill buffer, the enable loop and the store pointers are kept together beside the top
# activation level. The global placer fails on any region in a block with macros (it counts every
# fixed instance of the block against the region), so the region is made after global placement,
# which has kept the area empty under a soft blockage. The members' global places are then scaled
# into the region, keeping their order, and the first legalization places them inside. Tie cells
# stay beside the pins that they drive. The region is inclusive and keeps its soft blockage, so
# only repair buffers join the members, and the rest of its area stays free for the ECO.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $control_region x0 y0 x1 y1
set x0 [expr {[$core xMin] + round($x0 * $dbu)}]
set y0 [expr {[$core yMin] + round($y0 * $dbu)}]
set x1 [expr {[$core xMin] + round($x1 * $dbu)}]
set y1 [expr {[$core yMin] + round($y1 * $dbu)}]

set region [odb::dbRegion_create $block control]
odb::dbBox_create $region $x0 $y0 $x1 $y1
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region control]

set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq "sky130_fd_sc_hd__conb_1"} continue
  set name [$inst getName]
  if {![string match {refill_port[/.]*} $name] && ![string match {advance_ctrl[/.]*} $name]
      && ![string match {act_store[/.]*} $name] && ![string match {weight_store[/.]*} $name]} continue
  if {[string match {weight_store[/.]g_skew*} $name] || [string match {weight_store[/.]g_column*} $name]} continue
  $group addInst $inst
  $region addInst $inst
  lappend members $inst
}

# The span of the members' places, without the farthest 2% on each side.
set xs {}
set ys {}
foreach inst $members {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set cut [expr {[llength $members] / 50}]
set span_x0 [lindex $xs $cut]
set span_x1 [lindex $xs end-$cut]
set span_y0 [lindex $ys $cut]
set span_y1 [lindex $ys end-$cut]

# A 5 um margin inside the region leaves room for the cells' widths.
set margin [expr {5 * $dbu}]
foreach inst $members {
  lassign [$inst getLocation] x y
  set fx [expr {min(1.0, max(0.0, double($x - $span_x0) / max(1, $span_x1 - $span_x0)))}]
  set fy [expr {min(1.0, max(0.0, double($y - $span_y0) / max(1, $span_y1 - $span_y0)))}]
  $inst setLocation [expr {round($x0 + $margin + $fx * ($x1 - $x0 - 2 * $margin))}] \
    [expr {round($y0 + $margin + $fy * ($y1 - $y0 - 2 * $margin))}]
}
utl::info FLW 911 "Control region holds [llength $members] instances, placed from a span of\
  [format %.0f [expr {($span_x1 - $span_x0) / double($dbu)}]] x [format %.0f [expr {($span_y1 - $span_y0) / double($dbu)}]] um."
