read_db $::env(HANDOFF_ODB)

# Every layer that holds a shape is blocked over the whole block. Signals fill met1 to met4 and the
# power grid takes met5, so no track over the block is worth offering to the top, and a solid
# obstruction keeps the top's router clear of wires that a shape-by-shape abstract only approximates.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUTPUT)
