source flow/plan.tcl

# CORE SIZE
# The macro stack sets the core height. The width follows from the synthesized area, so that
# cells, taps and macros fill 46% of the core once the taps are in.
set utilization 0.46
set die_margin 10.0
set site_width 0.46
set row_height 2.72

set cell_area 0.0
set macro_area 0.0
# Flip-flops become their scan twins right after the floorplan, so they are counted at that size.
set twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp edfxtp sedfxtp}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sky130_fd_sc_hd__(e?df[xrs]tp)_([0-9]+)$} [$master getName] -> kind drive]} {
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $twins $kind]_$drive]
    if {$twin eq "NULL"} {
      set twin [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $twins $kind]_1]
    }
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# One tap of one site per 28 um of row (tapcell -distance 14, alternating rows).
set tap_share [expr {$site_width / 28.0}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set needed_width [expr {[lindex $weight_columns end] + [[[ord::get_db] findMaster $weight_master] getWidth] / 1000.0 + $top_channel}]
if {$core_width < $needed_width} {
  utl::warn FLW 901 "Core width [format %.1f $core_width] um from area is below the macro plan's [format %.1f $needed_width] um, using the plan's."
  set core_width [expr {ceil($needed_width / $site_width) * $site_width}]
}

# The core starts on the site and row grid, so that its rows fill it exactly.
set core_x [expr {ceil($die_margin / $site_width) * $site_width}]
set core_y [expr {ceil($die_margin / $row_height) * $row_height}]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {$core_x + $core_width + $die_margin}] [expr {$core_y + $core_height + $die_margin}]]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height [lindex $::env(DIE_AREA) 2] [lindex $::env(DIE_AREA) 3]]
