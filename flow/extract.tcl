# PARASITICS FOR THE REPAIR ROUND
# OpenRCX with the kit's rules: the maximum rules for the slow corner, the minimum for the fast.
# The cut resistances are set from the kit's via resistances, because the technology LEF has none.
# Extraction rewrites the order of each wire in the database, and the router then misreads some
# rewritten wires as diagonal (DRT-1010), so it runs in a session of its own that saves nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_1_grt.sdc

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
file mkdir $::env(OBJECTS_DIR)/eco
foreach {corner corner_rules} [list slow $rules/rules.openrcx.sky130A.max.calibre \
    fast $rules/rules.openrcx.sky130A.min.calibre] {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $corner_rules
  write_spef $::env(OBJECTS_DIR)/eco/[file rootname $::env(EXTRACT_ODB)]_$corner.spef
}
