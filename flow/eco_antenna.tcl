# ANTENNA ROUNDS AND FILL AFTER THE REPAIR ROUND
# flow/eco.tcl leaves the routed database with its repairs in 5_3_eco.odb. Rerouted nets, and nets
# whose stacked diodes it removed, can break the antenna rules. Each round here adds diodes as the
# flow does after its own route, and routes again. Then the filler is placed, and the result is
# extracted once more for the round's last report. It writes 5_3_fillcell.odb, which the flow
# copies to 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_eco.odb 5_1_grt.sdc
source flow/padding.tcl
set_propagated_clock [all_clocks]
set eco_dir $::env(OBJECTS_DIR)/eco

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
for {set round 1} {$round <= 4} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas -iterations 1
  detailed_route {*}$route_args
  if {![design_is_routed -verbose]} {
    utl::error FLW 961 "ECO antenna round $round: the design has unrouted nets after detailed routing."
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log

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
utl::info FLW 962 [format "ECO after routing: setup WNS %.3f ns, TNS %.3f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast; slew %d and capacitance %d pins over their limits." \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators -digits 3
