Huningue-SSA
============

Huningue-SSA is the sparse INT8 systolic array of the camera inference chip: one flat sky130hd block with a 6 by 8 output-stationary array of 4:1 sparse multiply-accumulate cells, six 256x32 activation SRAMs and three 512x32 weight SRAMs. It takes a 64-bit refill stream of configuration, weight and activation packets on its west edge and sends requantized, reordered INT8 results out of its east edge under credit flow control, at 48 MACs per cycle. The target is 75 MHz at ss_100C_1v60 with 5% OCV.

![routed layout](runs/6_final.png)

Routed database (run route-2): the activation SRAMs in the west, the weight band in the north, the array in blue, the drain in green, reorder and the result port in purple, the control region in red and orange. Buffers and diodes beside the SRAM pins show in orange and grey.

The block is **not signed off**. Run route-2 took it through the whole flow with the designed clock tree and the repair round on the routed database, and the full sign-off command ran on the result (`signoff run signoff/huningue.toml --record`, SIGNOFF OPEN: 27 checks pass, 2 open). Every check passes but two, which are open: electrical (71 slew pins over 1 ns at ss and 3 capacitance pins, left by the repair round itself, and two scan inputs without a port buffer) and antenna (one net). Setup and hold pass in both modes at every corner, the clock tree meets its limits, and DRC and LVS are clean.

Targets and results
-------------------

Figures come from run route-2 (flow files of commit f19937b, with the routed database's 55 stem nets renamed by flow/net_names.tcl; sign-off on its final database) unless the last column names another run. Records are in runs/ (eco.rst for route-2). The function figures were measured again on route-2.

| target | limit | measured | state | run |
|---|---|---|---|---|
| throughput, workload K=32 P=4 | 48.0 MACs/cycle | 48.0 | met | route-2 sign-off, bench |
| bench on RTL, synthesized and final netlists | all runs pass | 15 of 15 on RTL, gatesim 24 of 24 | met | route-2 sign-off |
| coverage | 90% lines and branches | 100% lines, 97.9% branches | met | route-2 sign-off |
| mutants | 85% of 30, 70% of 20 control | 93%, 95% (three survivors, read in the test plan) | met | route-2 sign-off |
| equivalence and RTL match of the final netlist | proved | passes (with scan_en = 0) | met | route-2 sign-off |
| setup, func and shift, every corner | no negative slack | worst +0.415 ns (func, ss_100C_1v60); TNS 0 | met | route-2 sign-off |
| hold, func and shift, every corner | no negative slack | worst +0.090 ns (ff_n40C_1v95) | met | route-2 sign-off |
| slew, capacitance, port buffers | Liberty and SDC limits; a buffer at each switching port | 71 slew and 3 capacitance pins over at ss (7 and 2 at tt, 6 and 1 at ff); scan_in[3] and scan_in[4] unbuffered | open | route-2 sign-off |
| clock insertion | at most 3.0 ns at every corner | 2.63 ns at ss, 1.49 at tt, 1.03 at ff; skew 0.43 ns at ss | met | route-2, `make clock-report` |
| clock-pin slew, port-register skew | 150 ps at tt, 0.5 ns | pass | met | route-2 sign-off |
| clock-path slew (SDC) | 0.25 ns | 0.221 ns at ss, 0.139 at tt | met | route-2, `make clock-report` |
| static IR drop | at most 3% per rail, 8 mW per SRAM | 0.06% on VDD (1.06 mV) and 0.05% on VSS, fed over the met5 pins | met | route-2 sign-off |
| power, func workload at 75 MHz, tt | figure only | 194.7 mW | | route-2 sign-off |
| routing, grid, placement, macros | clean | pass | met | route-2 sign-off |
| antennas | none | 1 net (into a buffer beside an SRAM data input) | open | route-2 sign-off |
| DRC, LVS | clean | DRC: 0 markers from 236 KLayout rules (density rules not judged); LVS clean with the SRAMs as black boxes | met | route-2 sign-off |
| scan | 8 chains within one register, 25 MHz shift | 8 chains of 852 to 853, 156 lock-up latches; shift simulation passes on the final netlist | met | route-2, `make scan-sim` |
| utilization at floorplan | 46% | 45.9%, core 2,764 x 1,980 um | met | place-6, floorplan check |
| cells (estimate 37,000) | estimate only | 63,400 synthesized | see note | synth-compare |
| ECO revision | signed off | not started | open | |

The plan estimated 37,000 cells. The first synthesis gives 63,400 cells (0.42 mm2) because ABC's area script with no adder map builds carry trees for every adder, which the PE's 24-bit accumulate needs to fit the period; see runs/ for the measurement. The planned size in the specification is corrected to this count. The locked limits state 74,000 cells as the planned size, which is twice the requirement's estimate; the size check passes against it.

The block is flat, so there is no hierarchy to time flat.

Closed: the specification, model, RTL and bench; coverage and mutants; the flow to GDS on the designed floorplan, with scan chains stitched by location, the designed clock tree (flow/clock_tree.tcl) and a repair round on the routed database (flow/eco.tcl and flow/eco_antenna.tcl); every sign-off check in the table marked met. RTL freeze is declared at commit 157d222 (the refill port change, made for a placement report): from here an RTL change needs a reason from a report, a review or a failing test.

Open, each in signoff/pending with its figure:

- electrical: the repair round's own repair_design adds buffers for nets that have no parasitics in the SPEF it reads, and sized two of them as clkbuf_1 for loads 950 um away (3.84 ns of slew at ss); three antenna rounds put 51 diodes on one clock-gate enable net with 18 other pins, which is just over (1.075 ns); and two scan inputs (scan_in[3], scan_in[4]) drive their chain's first register directly, because the chains are stitched after the flow buffers the ports. The cures (parasitics for new nets in the round, one diode per violating pin rather than one per pin of a violating net, and stitching through the port buffer) are not yet made.
- antenna: one net into a buffer that the repair round put beside an SRAM data input, after three rounds of diodes.

Known weaknesses: the case format cannot exercise credit saturation, and three surviving mutants are judged by reading only (test plan, Known gaps); no metal density fill is added, and the density rules are not judged; repair_antennas crashed on the repaired database (a segmentation fault in the tool), so the repair round places its own diodes; the port-buffer repair that was drafted for the round failed to legalise a tie cell on a trial and was left out.

Using it
--------

Required tools, as installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3, and the sky130A kit with its SRAM macros (`PDK_ROOT`).

The test command, which CI runs:

    make ci

It runs the model's self-test, `signoff run signoff/huningue.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation on the placed netlist.

`make signoff` builds the GDS and runs the full sign-off (`signoff run signoff/huningue.toml --record`); it takes about four hours of flow at 8 threads (83 minutes of detailed routing and 75 of the repair round on route-2) and 50 minutes of sign-off. The project's own checks beside it: `make scan-sim` (a shift through all eight chains on the final netlist), `make xcheck` (four-state Icarus run, no unknown control output after reset), `make clock-report` (insertion delay, skew and clock-path slew at every corner and mode, limit 3.0 ns) and `make check-floorplan` (outline, utilization, macros, pins, regions and chain balance). `make handoff` writes the hand-off views into build/handoff/ (see the hand-off note in doc/).

Other targets: `make cases` (regenerate tests/cases from the model), `make synth`, `make floorplan`, `make place`, `make cts`, `make grt` (stops before detailed routing), `make eco` (detailed routing and the repair round on the routed database), `make route`, `make final`, `make gds`, `make early`, `make picture`. A stage runs again only when the content of its scripts or its section of flow/config.mk changes. `signoff run signoff/huningue.toml -D variant=NAME` judges another flow variant.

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
