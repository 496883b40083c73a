[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lock-up latches where a scan chain passes from one clock branch to another, from the base revision's stitch. Each is open while its launching clock is low, which gives the shift path half a cycle of hold margin."

# FROZEN
# The revised revision is a metal-only ECO on the spares variant's final database: its new gates
# and registers are spare cells of that database, already placed, tied, clocked and in the chains.
[frozen]
start = "build/flow/results/sky130hd/huningue/$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# At most 200 cells added or moved, as the requirement allows an ECO
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200
