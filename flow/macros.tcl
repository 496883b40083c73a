source flow/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set site_width 0.46
set row_height 2.72

# Names are matched without the escapes that the flat netlist gives them (g_row\[0\]).
proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "Macro plan: [llength $found] instances match $pattern, expected one."
  }
  return [lindex $found 0]
}

# Macros go on the site and row grid, nearest to the plan.
proc place_planned {inst x y orientation} {
  upvar core_x core_x core_y core_y site_width site_width row_height row_height
  set x [expr {$core_x + round($x / $site_width) * $site_width}]
  set y [expr {$core_y + round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ACTIVATION SRAMS
for {set row 0} {$row < 6} {incr row} {
  set inst [find_instance "act_store?g_row?$row?*sram_macro"]
  set x [lindex $activation_columns [expr {$row % 2}]]
  set y [lindex $level_y [expr {2 - $row / 2}]]
  place_planned $inst $x $y R0
}

# WEIGHT SRAMS
# Mirrored, so that the read ports face the array below them.
for {set bank 0} {$bank < 3} {incr bank} {
  set inst [find_instance "weight_store?g_sram?$bank?*sram_macro"]
  place_planned $inst [lindex $weight_columns $bank] $weight_y MX
}

# CHANNEL BLOCKAGES
# Soft blockages over both macro blocks, their channels and their margins to the core edge keep
# logic out of the channels and leave them to buffers.
proc macro_bounds {master_name} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set bbox [$inst getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  return $box
}

lassign [macro_bounds $activation_master] act_x0 act_y0 act_x1 act_y1
lassign [macro_bounds $weight_master] weight_x0 weight_y0 weight_x1 weight_y1
set halo_dbu [expr {round($halo * $dbu)}]

set activation_block [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {$act_x1 + $halo_dbu}] $weight_y0]
$activation_block setSoft
set weight_band [odb::dbBlockage_create $block $weight_x0 $weight_y0 $weight_x1 [$core yMax]]
$weight_band setSoft

# CONTROL REGION
# Global placement keeps the control region empty, and the region's members are moved into it
# afterwards (flow/control_region.tcl). Without this, the array's west column spreads into it and
# legalization pushes those cells out by up to 200 um.
lassign $control_region x0 y0 x1 y1
set control_area [odb::dbBlockage_create $block \
  [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
  [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]]
$control_area setSoft
