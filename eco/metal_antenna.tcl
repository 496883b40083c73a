source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_eco2.odb 5_1_grt.sdc
source flow/padding.tcl
source eco/route.tcl
source eco/held_route.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_dir $::env(OBJECTS_DIR)/eco

# DIODES
# A net that check_antennas reports over the rule is routed again. If it still breaks the rule,
# the gate gets the nearest free spare diode (one still on its tie net) within 150 um, and both
# nets are routed again. No cell is added or moved. Nets that reach an SRAM input are
# reported and left as the base revision has them, as in the placed ECO.
proc metal_macro_input {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

proc metal_diodes {round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report $::env(REPORTS_DIR)/5_3_eco_antennas_$round.log
  if {[check_antennas -report_file $report] == 0} { return 0 }
  set pins {}
  set net ""
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^Net: (.*)$} $line -> name]} {
      set net [$block findNet [string trim $name]]
      set pin ""
      if {$net ne "NULL" && [metal_macro_input $net]} {
        utl::warn FLW 941 "Metal ECO antenna round $round: [$net getName] reaches an SRAM input and gets no diode."
        set net ""
      }
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {$net eq ""} {
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$net eq "NULL" || $pin eq ""} {
        utl::error FLW 942 "Metal ECO antenna round $round: violation without a net or pin in $report."
      }
      lappend pins [list [$net getName] $pin]
    }
  }
  close $in
  # Pins are sorted by net name, because their order decides which of them takes a free diode
  # first. A handle's text holds its address, which changes from run to run (metal-3 and metal-4
  # listed round 1's nets in other orders from the same database).
  set pins [lsort -unique $pins]
  if {![llength $pins]} { return 0 }

  global_route -start_incremental
  set nets [dict create]
  foreach item $pins {
    lassign $item name pin
    set net [$block findNet $name]
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach inst [$block getInsts] {
      if {![string match spare_diode_* [$inst getName]]} continue
      set tie [[$inst findITerm DIODE] getNet]
      if {$tie ne "NULL" && ![string match spare_tie_* [$tie getName]]} continue
      lassign [$inst getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    # The first round only routes the net again: the ECO's router moves wires of nets that it did
    # not change, and a fresh route usually clears them. Later rounds take a spare diode within
    # reach and route the net again where none is.
    if {$round == 1 || ![llength $best] || [lindex $best 0] > $::diode_reach} {
      utl::info FLW 938 "Metal ECO antenna round $round: [$net getName] is routed again ($pin)."
      dict set nets [$net getName] $net
      continue
    }
    lassign $best distance diode
    $diode setDoNotTouch 0
    set pin_of_diode [$diode findITerm DIODE]
    if {[$pin_of_diode getNet] ne "NULL"} {
      set tie [$pin_of_diode getNet]
      $tie setDoNotTouch 0
      $pin_of_diode disconnect
      $tie setDoNotTouch 1
      dict set nets [$tie getName] $tie
    }
    $pin_of_diode connect $net
    $diode setDoNotTouch 1
    utl::info FLW 944 "Metal ECO antenna round $round: [$diode getName] joins [$net getName] at $pin, [format %.1f [expr {$distance / double($dbu)}]] um away."
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  eco_global_route_end
  return [dict size $nets]
}

set diode_reach [expr {150 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set route_args [list -or_seed $::env(OR_SEED) -verbose 1]
for {set round 1} {$round <= 3} {incr round} {
  if {[metal_diodes $round] == 0} break
  eco_held_route $route_args $eco_dir/held_antenna_$round
  if {![design_is_routed -verbose]} {
    utl::error FLW 940 "Metal ECO antenna round $round: the design has unrouted nets after detailed routing."
  }
}
# LAST ROUTE
# The held sessions can leave router violations between held and free wires: on metal-3 the
# sign-off found 3 shorts and 4 met1 spacing violations near the change. A last route with the
# router free mends them and touches only the wires near them (the trial on metal-3's routed
# database: 9 violations to 0, 12 nets with other wires, no net over the antenna rule after it).
# The antenna rule is checked again below.
eco_detailed_route [list -output_drc $::env(REPORTS_DIR)/5_3_eco_last_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
if {![design_is_routed -verbose]} {
  utl::error FLW 931 "Metal ECO: the design has unrouted nets after the last route."
}
utl::info FLW 939 "Metal ECO antennas: [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log] nets over the rule."

global_connect
check_placement
source flow/net_names.tcl
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# The database is saved, so extraction may now reorder its wires.
set ::env(EXTRACT_ODB) 5_3_fillcell.odb
source flow/extract.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/5_3_fillcell_$corner.spef
}
set slacks [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \
              [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
utl::info FLW 975 [format "ECO after routing: setup WNS %.3f ns at slow, %.3f ns at fast; hold WNS %.3f ns at slow, %.3f ns at fast; slew %d and capacitance %d pins over their limits." \
  {*}$slacks [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators -digits 3

# A layout that misses setup or hold is not passed on to the final steps.
if {[tcl::mathfunc::min {*}$slacks] < 0} {
  file delete $::env(RESULTS_DIR)/5_3_fillcell.odb
  utl::error FLW 977 "ECO after routing: setup or hold is missed."
}
