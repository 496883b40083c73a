include = ["signoff/huningue_eco.limits.toml", "signoff/huningue_entries.toml", "signoff/huningue_eco_$variant.toml"]
design = "eco/design.json"
# About 66,000 placed cells, so every tool gets four times its default time-out.
patience = 4

# The ECO's variant and the base variant that it patches: metal on spares (release 1.1, the default),
# or eco on base (release 1.0). What differs between the two ECOs is in signoff/huningue_eco_VARIANT.toml.
[vars]
variant = "metal"
base = "spares"

[files]
synth = "build/flow/results/sky130hd/huningue/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/huningue/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/huningue/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/huningue.sdc"]
vars = { PERIOD_NS = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/huningue.sdc"]
vars = { PERIOD_NS = "40.0" }
