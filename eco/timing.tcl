source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_eco.odb 5_1_grt.sdc
source flow/padding.tcl
source eco/repair.tcl
source eco/route.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_dir $::env(OBJECTS_DIR)/eco

# PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/5_3_eco_$corner.spef
}

proc patch_slacks {} {
  return [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \
            [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}

proc patch_timing_report {label} {
  utl::info FLW 992 [format "ECO timing %s: setup WNS %.3f ns at slow, %.3f ns at fast; hold WNS %.3f ns at slow, %.3f ns at fast; slew %d and capacitance %d pins over their limits." \
    $label {*}[patch_slacks] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A net that the patch reads, whose driver is already at its largest drive and which still misses
# its limit, keeps its own loads, and the patch's loads on it move behind a small buffer beside the
# driver: the net then carries one input pin and a short stub instead of the patch's wire. In run
# eco-4, head_data[1] (driven by a nand2_8, with no larger size) reached 1.02 ns at a far buffer's
# input once the patch's NOR gate joined it 80 um away, against 1.0 ns, and kept it to the end.
proc patch_isolate_loads {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set patch_cells [dict create]
  foreach inst $cells {
    dict set patch_cells $inst 1
  }
  set added {}
  foreach net [dict keys [patch_violating_nets]] {
    if {[$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $patch_cells [$driver getInst]]} continue
    set pins {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![dict exists $patch_cells [$iterm getInst]]} continue
      lappend loads $iterm
      foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} { lappend pins $pin }
      }
    }
    if {![llength $pins]} continue
    set name patch_isolate_
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}net_
    # insert_buffer adds a number to the names that it is given, so the buffer is found through its load.
    set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    utl::info FLW 998 "ECO timing: [$net getName] still misses its limit after sizing its driver [[$driver getInst] getName]; [llength $pins] patch loads moved behind [$buffer getName]."
    lappend added $buffer
  }
  return $added
}

# PATCHED PATHS
set patched {}
set in [open $eco_dir/patch_cells.txt]
while {[gets $in name] >= 0} {
  lappend patched [$block findInst $name]
}
close $in
# Names go one at a time: a list of them would carry their escaped brackets twice over.
set patched_pins {}
foreach inst $patched {
  lappend patched_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
}
report_checks -through $patched_pins -path_delay max -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_checks -through $patched_pins -path_delay min -corner fast -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
patch_timing_report "after routing"

# REPAIR
# The patched nets are repaired again on the extracted parasitics, and the drivers of the nets
# that the patch reads are sized up where they miss a limit. Only what the repair added or
# resized moves and is routed again.
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
set repaired [patch_repair $patched]
patch_upsize_drivers $patched
set isolated [patch_isolate_loads $patched]
set changed [concat $repaired $isolated]
dict for {inst master} $masters {
  if {[[$inst getMaster] getName] ne $master} { lappend changed $inst }
}
if {![llength $changed]} {
  global_route -end_incremental
  utl::info FLW 994 "ECO timing: nothing to repair."
} else {
  set touched [dict create]
  patch_legalise $changed touched
  set rerouted [patch_unroute $touched]
  global_route -end_incremental
  utl::info FLW 997 "ECO timing: [llength $repaired] cells added and [expr {[llength $changed] - [llength $repaired] - [llength $isolated]}] resized by repair, [llength $isolated] load buffers added, $rerouted nets to route again."
  eco_detailed_route [list -output_drc $::env(REPORTS_DIR)/5_3_eco_timing_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
  if {![design_is_routed -verbose]} {
    utl::error FLW 993 "ECO timing: the design has unrouted nets after detailed routing."
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_3_eco2.odb
