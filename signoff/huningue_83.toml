include = ["signoff/huningue_83.limits.toml", "signoff/huningue_entries.toml"]
design = "design_83.json"
# About 76,000 placed cells, so every tool gets four times its default time-out.
patience = 4

# Speed grade of 83.3 MHz: the base revision with spare cells, flow variant grade83.
[vars]
variant = "grade83"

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

# SCAN LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lock-up latches where a scan chain passes from one clock branch to another. Each is open while its launching clock is low, which gives the shift path half a cycle of hold margin."
