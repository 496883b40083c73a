source flow/plan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread the ports evenly over a span of one edge, in bit order.
proc place_spread {names edge span} {
  upvar core_x core_x core_y core_y die_width die_width
  lassign $span low high
  set pitch [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $pitch / 2}]
  foreach name $names {
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer met3 -location [list 0 [expr {$core_y + $position}]] \
        -pin_size {0.6 0.3} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer met3 -location [list $die_width [expr {$core_y + $position}]] \
        -pin_size {0.6 0.3} -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# WEST EDGE
place_spread [ports_matching {refill_*}] west $refill_pin_span

# EAST EDGE
place_spread [ports_matching {result_*}] east $result_pin_span

# SOUTH EDGE
# Clock at its planned place, reset and test inputs to its west, scan outputs to its east.
place_pin -pin_name clk -layer met2 -location [list [expr {$core_x + $clock_pin_x}] 0] \
  -pin_size {0.3 0.6} -force_to_die_boundary

set x [expr {$core_x + $clock_pin_x}]
foreach name [concat {rst_n test_mode scan_en} [ports_matching {scan_in*}]] {
  set x [expr {$x - $south_pin_pitch}]
  place_pin -pin_name $name -layer met2 -location [list $x 0] -pin_size {0.3 0.6} -force_to_die_boundary
}

set x [expr {$core_x + $clock_pin_x}]
foreach name [ports_matching {scan_out*}] {
  set x [expr {$x + $south_pin_pitch}]
  place_pin -pin_name $name -layer met2 -location [list $x 0] -pin_size {0.3 0.6} -force_to_die_boundary
}
