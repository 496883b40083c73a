read_db $::env(HANDOFF_ODB)

# VIA RESISTANCE
# Neither the extraction rules nor the technology LEF give a via resistance, so every via would be
# extracted as a short. These are the kit's figures per cut in ohms, from its Magic technology file.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_OUTPUT)
