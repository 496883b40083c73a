source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_eco2.odb 5_1_grt.sdc
source flow/padding.tcl
source eco/route.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_dir $::env(OBJECTS_DIR)/eco

# DIODES
# As in flow/eco_antenna.tcl, and for the same reason (repair_antennas crashed on a repaired
# database): a diode beside each gate that check_antennas reports over the rule, only the diodes
# move while the placer legalises, and their nets are routed again. The diodes are named apart
# from those of the base revision's own rounds. A diode cannot stand at an SRAM pin, whose gate
# area is small, so nets that reach an SRAM input are reported and left as the base revision
# has them.
proc patch_macro_input {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

proc patch_diodes {round} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_3_eco_antennas_$round.log
  if {[check_antennas -report_file $report] == 0} { return 0 }
  set pins {}
  set net ""
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^Net: (.*)$} $line -> name]} {
      set net [$block findNet [string trim $name]]
      set pin ""
      if {$net ne "NULL" && [patch_macro_input $net]} {
        utl::warn FLW 976 "ECO antenna round $round: [$net getName] reaches an SRAM input and gets no diode."
        set net ""
      }
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {$net eq ""} {
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$net eq "NULL" || $pin eq ""} {
        utl::error FLW 971 "ECO antenna round $round: violation without a net or pin in $report."
      }
      lappend pins [list $net $pin]
    }
  }
  close $in
  set pins [lsort -unique $pins]
  if {![llength $pins]} { return 0 }

  global_route -start_incremental
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set added {}
  set nets [dict create]
  foreach item $pins {
    lassign $item net pin
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $master patch_diode_${round}_[llength $added]]
    [$diode findITerm DIODE] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added $diode
    dict set nets [$net getName] $net
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0
        && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  utl::info FLW 972 "ECO antenna round $round: [dict size $nets] nets over the rule, [llength $added] diodes added."
  return [dict size $nets]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_antenna_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
for {set round 1} {$round <= 3} {incr round} {
  if {[patch_diodes $round] == 0} break
  eco_detailed_route $route_args
  if {![design_is_routed -verbose]} {
    utl::error FLW 973 "ECO antenna round $round: the design has unrouted nets after detailed routing."
  }
}
utl::info FLW 974 "ECO antennas: [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log] nets over the rule."

# FILL
filler_placement $::env(FILL_CELLS)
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
