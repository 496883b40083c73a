[[allow]]
what = "latch"
names = ["scan_lockup_*", "patch_lockup_*"]
reason = "Lock-up latches where a scan chain passes from one clock branch to another, from the base revision's stitch and from the ECO where its new flops join a chain. Each is open while its launching clock is low, which gives the shift path half a cycle of hold margin."


# FROZEN
# The revised revision is an ECO on the base revision's final database. The new flops join
# existing clock-tree leaves, which adds them to the tree's sinks.
[frozen]
start = "build/flow/results/sky130hd/huningue/$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["*bank_idle*", "*write_both*", "patch_lockup_*"]
reason = "The three flops of the revised revision (the idle-bank flags and the both-banks write flag) are new sinks of existing clock-tree leaves, and so are the lock-up latches where they join a scan chain on another clock branch."

# At most 200 cells added or moved, as the requirement allows an ECO
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200
