include = ["signoff/huningue.limits.toml", "signoff/huningue_entries.toml"]
design = "design.json"
# About 66,000 placed cells, so every tool gets four times its default time-out.
patience = 4

# The flow variant to judge: spares (release 1.1, the default) or base (release 1.0).
[vars]
variant = "spares"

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

# SCAN LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lock-up latches where a scan chain passes from one clock branch to another. Each is open while its launching clock is low, which gives the shift path half a cycle of hold margin."
