# The detailed placer crashes (signal 11 in placeGroups2) when padding meets a placement group. The
# control members are now legal inside their region, so the group and region are dissolved here, and
# the placement is legalized again with the conb_1 padding.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source flow/padding.tcl
detailed_placement

# REPAIR
# Legalizing the control region moves its members up to 200 um from their global places, so
# slew, capacitance and setup are repaired on the legal placement, at both corners, and the
# placement is legalized once more. The 10% margins keep the SRAM input pins clear of the
# SDC's slew limit (SLEW_MARGIN and CAP_MARGIN are not passed to the placement stage).
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
