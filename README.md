Huningue-SSA
============

Huningue-SSA is the sparse INT8 systolic array of the camera inference chip: one flat sky130hd block with a 6 by 8 output-stationary array of 4:1 sparse multiply-accumulate cells, six 256x32 activation SRAMs and three 512x32 weight SRAMs. It takes a 64-bit refill stream of configuration, weight and activation packets on its west edge and sends requantized, reordered INT8 results out of its east edge under credit flow control, at 48 MACs per cycle. The target is 75 MHz at ss_100C_1v60 with 5% OCV.

![routed layout](runs/6_final.png)

Routed database (run route-1): the activation SRAMs in the west, the weight band in the north, the array in blue, the drain in green, reorder and the result port in purple, the control region in red and orange. Antenna diodes show as grey bars beside the SRAM pins.

The block is **not signed off**. It has been taken through the whole flow once (place, clock tree, global and detailed routing, GDS) and the full sign-off command has run on the result (45 minutes). Function, logic, placement, routing, grid, power, IR drop, DRC and LVS pass. Setup at ss, slew and capacitance, the clock tree and one antenna net miss, and the stock tree misses the clock insertion limit. That run ended SIGNOFF FAIL rather than OPEN for two reasons that are fixed since: the open-item list still held rows for checks that now pass, and the scan ports had no port budget in the configuration (commit 392956f; `signoff run --only timing,antenna` confirms the new list).

Targets and results
-------------------

Figures come from run route-1 (flow files of commit 592933c, sign-off run on its routed database) unless the last column names another run; records are in runs/. The function figures were measured again at commit 157d222.

| target | limit | measured | state | run |
|---|---|---|---|---|
| throughput, workload K=32 P=4 | 48.0 MACs/cycle | 48.0 | met | signoff bench |
| bench on RTL, synthesized and final netlists | all runs pass | 15 of 15 on RTL, gatesim passes | met | route-1 sign-off |
| coverage | 90% lines and branches | 100% lines, 97.9% branches | met | route-1 sign-off |
| mutants | 85% of 30, 70% of 20 control | 93%, 95% | met | route-1 sign-off |
| equivalence and RTL match of the final netlist | proved | passes | met | route-1 sign-off |
| setup, func, ss_100C_1v60 | no negative slack | -1.087 ns, 35 of 15,655 endpoints | open | route-1 sign-off |
| hold, func and shift, every corner | no negative slack | worst +0.019 ns at ff | met | route-1 sign-off |
| setup, shift, every corner | no negative slack | passes | met | route-1 sign-off |
| slew, capacitance | Liberty and SDC limits | 634 slew and 12 capacitance pins over at ss | open | route-1 sign-off |
| clock insertion | at most 3.0 ns at every corner | 6.26 ns at ss (stock tree); 2.69 ns at ss with the designed tree, routed, route-estimated parasitics | open | route-1 clock report, tree-1 |
| clock-pin slew and port-register skew | 150 ps at tt, 0.5 ns | 355 ps, 0.97 ns | open | route-1 sign-off |
| static IR drop | at most 3% per rail, 8 mW per SRAM | 0.06% (1.06 mV), fed over the met5 pins | met | route-1 sign-off |
| power, func workload at 75 MHz, tt | figure only | 207.7 mW, of which 102.1 mW in the SRAMs and 33.1 mW in the clock | | route-1 sign-off |
| routing, grid, placement, macros | clean | pass | met | route-1 sign-off |
| antennas | none | 1 net (an SRAM write enable) | open | route-1 sign-off |
| DRC, LVS | clean | 0 DRC markers (density rules not judged), LVS clean with the SRAMs as black boxes | met | route-1 sign-off |
| scan | 8 chains within one register, 25 MHz shift | 8 chains of 852 to 853, 156 lock-up latches; shift simulation passes on the final netlist | met | route-1, `make scan-sim` |
| utilization at floorplan | 46% | 45.9%, core 2,764 x 1,980 um | met | place-6, floorplan check |
| cells (estimate 37,000) | estimate only | 63,400 synthesized, about 69,000 placed and 76,000 after routing repair and diodes (taps and fill aside) | see note | synth-compare, route-1 |
| ECO revision | signed off | not started | open | |

The plan estimated 37,000 cells. The first synthesis gives 63,400 cells (0.42 mm2) because ABC's area script with no adder map builds carry trees for every adder, which the PE's 24-bit accumulate needs to fit the period; see runs/ for the measurement. The planned size in the specification is corrected to this count. The locked limits state 74,000 cells as the planned size, which is twice the requirement's estimate; the size check passes against it.

The block is flat, so there is no hierarchy to time flat.

Closed: the specification, model, RTL and bench; coverage and mutants; the flow to GDS on the designed floorplan with scan chains stitched by location; every sign-off check in the table marked met. RTL freeze is declared at commit 157d222 (the refill port change, made for a placement report): from here an RTL change needs a reason from a report, a review or a failing test.

Open, each in signoff/pending with its figure: func setup at ss and the electrical violations, which need the ECO repair round on the routed database; the clock tree, whose designed version (flow/clock_tree.tcl, run tree-1: 2.69 ns at ss, 0.37 ns skew and 0.22 ns clock slew on its routed database with route-estimated parasitics) is written and routed but has not replaced the stock tree in the flow or been through sign-off; one antenna net; the clock-path slew limit of the SDC. Known weaknesses: the case format cannot exercise credit saturation, and three surviving mutants are judged by reading only (test plan, Known gaps); no metal density fill is added, and the density rules are not judged.

Using it
--------

Required tools, as installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3, and the sky130A kit with its SRAM macros (`PDK_ROOT`).

The test command, which CI runs:

    make ci

It runs the model's self-test, `signoff run signoff/huningue.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation on the placed netlist.

`make signoff` builds the GDS and runs the full sign-off (`signoff run signoff/huningue.toml --record`); it takes about two and a half hours of flow and an hour of sign-off. The project's own checks beside it: `make scan-sim` (a shift through all eight chains on the final netlist), `make xcheck` (four-state Icarus run, no unknown control output after reset), `make clock-report` (insertion delay, skew and clock-path slew at every corner and mode, limit 3.0 ns) and `make check-floorplan` (outline, utilization, macros, pins, regions and chain balance). `make handoff` writes the hand-off views into build/handoff/ (see the hand-off note in doc/).

Other targets: `make cases` (regenerate tests/cases from the model), `make synth`, `make floorplan`, `make place`, `make cts`, `make grt` (stops before detailed routing), `make route`, `make final`, `make gds`, `make early`, `make picture`. A stage runs again only when the content of its scripts or its section of flow/config.mk changes.

Layout of the repository
------------------------

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking testbench and the four-state reset bench |
| model/ | the cycle-exact reference model and the case generator |
| tests/cases/ | stimulus and expected traces, generated by model/gen_cases.py |
| constraints/ | the SDC for both modes |
| flow/ | ORFS configuration and Tcl hooks (floorplan, pins, macros, grid, scan, placement, clock tree, routing) |
| scripts/ | the project's own checks (floorplan, scan shift, four-state reset, clock report) and the hand-off view scripts |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, test plan |
| runs/ | run table, run records and pictures |
