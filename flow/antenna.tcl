# SRAM PIN STUBS
# Released for the antenna rounds (a diode cannot join a dont-touch net, ODB-0373), and kept in a
# list so that the slew repair below leaves them as placement built them.
set stub_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend stub_nets $net
  }
}

proc antenna_stage_report {label} {
  estimate_parasitics -global_routing
  utl::info FLW 944 [format "Global route %s: slew %d and capacitance %d pins over their limits, setup WNS %.3f ns at slow, %d diodes." \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::worst_slack -corner slow -max] \
    [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] *diode*]]]
}
antenna_stage_report "before antenna repair"

# FLOW'S ROUND
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# MARGIN ROUND
# The flow's own round runs without margin. A 30% ratio margin leaves room for what detailed
# routing adds, since each repair after it costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
antenna_stage_report "after antenna repair"

# SLEW AFTER THE DIODES
# The flow repairs slew before its antenna step, so the diodes' load is never repaired before
# routing: on run route-3 the routed database had 305 slew pins over 1.0 ns at ss, the worst at a
# diode, and the repair round on the routed database had to buffer them. Here repair_design runs
# once more on the global routes with the diodes in place (with this stage's 30% margins), the
# new cells are legalised and their nets routed globally. The SRAM stubs are kept as they are.
# The repair reads parasitics estimated from the placement, since on the global routes' estimate
# it stopped with EST-0104 (inconsistent parasitics state) after repair_antennas, twice (variant
# v4grt); the 30% margins stand in for the routes' detours. It runs inside an incremental global
# route, which routes the nets that it and the legaliser change, as the repair round does.
foreach net $stub_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
global_route -start_incremental
repair_design_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_repair.rpt
foreach net $stub_nets {
  $net setDoNotTouch 0
}
antenna_stage_report "after slew repair"

# New wires can break the antenna rule again: one more margin round where they do.
if {[check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_after_repair.log] > 0} {
  repair_antennas -iterations 3 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
  antenna_stage_report "after the last antenna round"
}
