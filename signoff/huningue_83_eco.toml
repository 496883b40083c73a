include = ["signoff/huningue_83_eco.limits.toml", "signoff/huningue_entries.toml", "signoff/huningue_eco_metal.toml"]
design = "eco/design_83.json"
# About 76,000 placed cells, so every tool gets four times its default time-out.
patience = 4

# Speed grade of 83.3 MHz: the revised revision as a metal-only ECO (variant metal83) on the
# grade's base revision (variant grade83).
[vars]
variant = "metal83"
base = "grade83"

[files]
synth = "build/flow/results/sky130hd/huningue/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/huningue/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/huningue/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/huningue.sdc"]
vars = { PERIOD_NS = "12.0" }

[[mode]]
name = "shift"
sdc = ["constraints/huningue.sdc"]
vars = { PERIOD_NS = "40.0" }
