# The repaired and filled database without its filler, for another repair pass, with the SPEF that
# flow/eco_antenna.tcl extracted from it under the new name (filler carries no net).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_1_grt.sdc
remove_fillers
set eco_dir $::env(OBJECTS_DIR)/eco
foreach corner {slow fast} {
  file copy -force $eco_dir/5_3_fillcell_$corner.spef $eco_dir/5_3_unfill_$corner.spef
}
orfs_write_db $::env(RESULTS_DIR)/5_3_unfill.odb
