Huningue-SSA
============

Huningue-SSA is the sparse INT8 systolic array of the camera inference chip: one flat sky130hd block with a 6 by 8 output-stationary array of 4:1 sparse multiply-accumulate cells, six 256x32 activation SRAMs and three 512x32 weight SRAMs. It takes a 64-bit refill stream of configuration, weight and activation packets on its west edge and sends requantized, reordered INT8 results out of its east edge under credit flow control, at 48 MACs per cycle. The target is 75 MHz at ss_100C_1v60 with 5% OCV.

![routed layout](runs/6_final.png)

Routed database of run route-3 without its repair round: the activation SRAMs in the west, the weight band in the north, the array in blue, the drain in green, reorder and the result port in purple, the control region in red and orange. The buffers and tie cells beside every SRAM pin show in orange along the macro edges.

The block ships in two revisions. The base revision is the frozen RTL through the whole flow. The revised revision adds the weight banks that let the next layer's weights load while the array runs, as an RTL patch (eco/rtl.patch) and a scripted ECO on the base revision's final database (make eco-layout).

Neither revision is **signed off**. The base revision's latest sign-off is run route-3 without the repair round (SIGNOFF OPEN): every check passes but electrical, which has 305 slew pins and 2 capacitance pins over at ss on nets that carry stacked antenna diodes. The repair round that should clear them stops in the router on route-3 (DRT-1231), and a clean-checkout `make signoff` has not been run. The revised revision passes its function checks (bench, coverage, mutants), and its ECO layout, tried on route-2's database, fails gate simulation of its final netlist.

Targets and results, base revision
----------------------------------

Figures come from the sign-off of run route-3 before its repair round (flow files of commit 1bd4684, variant pre3: the routed database with plain filler, `signoff run signoff/huningue.toml -D variant=pre3`) unless the last column names another run. Records are in runs/ (route3.rst for route-3, eco.rst for route-2, revision.rst for the revised revision). That sign-off was run without --record, so runs/signoff.csv still holds route-2's figures, and its record check fails on the difference (cell area 552,436 against 564,723 um2, and the new layer-switch figure); its antenna check failed only on the open-item row for route-2's antenna net, which has since been removed. The function figures of that sign-off are those of commit b94c42f.

| target | limit | measured | state | run |
|---|---|---|---|---|
| throughput, workload K=32 P=4 | 48.0 MACs/cycle | 48.0 | met | route-3 sign-off, bench |
| bench on RTL, synthesized and final netlists | all runs pass | 15 of 15 on RTL, gatesim 24 of 24 | met | route-3 sign-off |
| coverage | 90% lines and branches | 100% lines, 98.9% branches | met | route-3 sign-off |
| mutants | 85% of 30, 70% of 20 control | 96.7%, 95%; the two survivors are proved equivalent (make formal) | met | route-3 sign-off, make formal |
| equivalence and RTL match of the final netlist | proved | passes (with scan_en = 0) | met | route-3 sign-off |
| setup, func and shift, every corner | no negative slack | worst +0.346 ns (func, ss_100C_1v60); tt +2.768, ff +3.299; shift ss +4.697; TNS 0 | met | route-3 sign-off |
| hold, func and shift, every corner | no negative slack | worst +0.089 ns (ff_n40C_1v95); ss +0.407, tt +0.173 | met | route-3 sign-off |
| slew, capacitance, port buffers | Liberty and SDC limits; a buffer at each switching port | 305 slew pins over at ss (worst 1.70 ns, at a diode), 13 at tt; 2 capacitance pins at ss (240.6 fF against 209.7); every port buffered | open | route-3 sign-off |
| SRAM inputs | SDC slew limit | worst 0.131 ns at ss, none over (route-2 before its round: 15 over, worst 2.06 ns) | met | route-3, scripts/sram_pin_report.tcl |
| clock insertion | at most 3.0 ns at every corner | 2.63 ns at ss, 1.49 at tt, 1.03 at ff; skew 0.43 ns at ss | met | route-2, `make clock-report` |
| clock-pin slew, port-register skew | 150 ps at tt, 0.5 ns | pass | met | route-3 sign-off |
| clock-path slew (SDC) | 0.25 ns | 0.221 ns at ss, 0.139 at tt | met | route-2, `make clock-report` |
| static IR drop | at most 3% per rail, 8 mW per SRAM | 0.06% on VDD (1.06 mV), fed over the met5 pins | met | route-3 sign-off |
| power, func workload at 75 MHz, tt | figure only | 190.8 mW (SRAMs 102.0 mW, clock 19.9 mW) | | route-3 sign-off |
| routing, grid, placement, macros | clean | pass | met | route-3 sign-off |
| antennas | none | none | met | route-3 sign-off |
| DRC, LVS | clean | DRC: 0 markers (density rules not judged); LVS clean with the SRAMs as black boxes | met | route-3 sign-off |
| die area | 5,510,000 to 5,630,000 um2 | 5,571,416 um2 (2,784.26 x 2,001.04 um) | met | route-3 sign-off |
| scan | 8 chains within one register, 25 MHz shift | 8 chains of 852 to 853, 156 lock-up latches; shift simulation passes on the placed netlist | met | route-3, scan shift on global placement |
| utilization at floorplan | 46% | 45.9%, core 2,764 x 1,980 um (1.40 to 1, see the specification's floorplan) | met | place-6, floorplan check |
| cells (estimate 37,000) | estimate only | 63,400 synthesized | see note | synth-compare |

Targets and results, revised revision
-------------------------------------

| target | limit | measured | state | run |
|---|---|---|---|---|
| bench on the revised RTL, every base case and nine revised cases | all runs pass | 12 of 12 runs | met | function checks of the revised revision at commit 50462c0 |
| throughput | 48.0 MACs/cycle | 48.0 | met | same |
| layer switch, same two-layer stream | figure only | 84 cycles (base revision 341) | | same |
| coverage, mutants | as the base revision | 100% lines, 98.9% branches; 96.7% and 95% | met | same |
| ECO size | at most 200 cells added or moved | 146 added, 45 removed, 4 resized, 2 moved on route-2's database | met on trial | eco-trial |
| gate simulation of the ECO's final netlist | all runs pass | 16 of 24; eight runs give wrong result data | open | eco-trial |
| everything else | as the base revision | not judged on a closed base database | open | |

The plan estimated 37,000 cells. The first synthesis gives 63,400 cells (0.42 mm2) because ABC's area script with no adder map builds carry trees for every adder, which the PE's 24-bit accumulate needs to fit the period; see runs/ for the measurement. The planned size in the specification is corrected to this count. The locked limits state 74,000 cells as the planned size, which is twice the requirement's estimate; the size check passes against it.

The block is flat, so there is no hierarchy to time flat.

Closed: the specification, model, RTL and bench of both revisions; coverage and mutants, with the surviving mutants killed by a case or proved equivalent; the flow to GDS on the designed floorplan, with a buffer or tie cell beside every SRAM pin, scan chains stitched by location from a port buffer, and the designed clock tree; every base-revision check in the table marked met. RTL freeze is declared at commit 157d222 (the refill port change, made for a placement report): from here an RTL change needs a reason from a report, a review or a failing test.

Open, each in signoff/pending with its figure:

- Base revision, electrical: 305 slew pins at ss on nets with stacked diodes. The flow's antenna repair puts up to 51 diodes on a long net into a flip-flop or gate input, and 381 nets carry more than four. The repair round on the routed database repairs them all before legalization (slew 0, capacitance 0, setup +0.704 ns) but then stops in the router with no access point on a register pin next to its new cells (DRT-1231), three times. A cure at the source is not made yet: a repeater near such a gate, or a layer change, in place of stacked diodes.
- Revised revision: the ECO's final netlist gives wrong result data in gate simulation (eight of twelve final-netlist runs), electrical as in its base database, and the other checks are not yet judged on a closed base database.
- The final run from a clean checkout (`make signoff`, both levels) has not been made. The flow files after route-3 (commit ea63e49 and later) keep the SRAM stubs through the global-route repair and were tried only up to global routing (variant grt3b: 2 slew and 4 capacitance pins over, against 47 and 5).

Known weaknesses: no metal density fill is added, and the density rules are not judged; repair_antennas crashed on the repaired database of route-2 (a segmentation fault in the tool), so the repair round places its own diodes; the bench's list of extra cases per run is fixed inside the bench, because the sign-off bench takes at most twelve runs; the mutant proofs rest on the abstractions listed in the test plan; CI's layout part stops after global placement, and its floorplan and scan checks run on the globally placed database.

Using it
--------

Required tools, as installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3, and the sky130A kit with its SRAM macros (`PDK_ROOT`).

The test command, which CI runs:

    make ci

It runs the model's self-tests (base and revised), the revised RTL's lint, the four-state reset check, and then side by side the function checks of both levels (`signoff run ... --only lock,design,bench,coverage,mutants`) and the flow through global placement with `signoff run --early`, the floorplan check and the scan shift simulation on the globally placed database. A clean-checkout run at commit 3bc7358 took 30 minutes on the build machine with other runs beside it.

`make signoff` builds the base revision's GDS, runs its full sign-off, builds the revised revision by the ECO on it (`make eco-layout`), runs that level's sign-off (both with `--record`), and then the project's own checks on both layouts: `make formal` (the mutant proofs), `make xcheck` (four-state Icarus run, no unknown control output after reset), `make scan-sim` (a shift through all eight chains), `make clock-report` (insertion delay, skew and clock-path slew at every corner and mode, limit 3.0 ns) and `make check-floorplan` (outline, utilization, macros, pins, regions and chain balance). The base flow takes about four hours at 8 threads (79 minutes of detailed routing on route-3) and each sign-off about 50 minutes. `make handoff` writes the hand-off views of both revisions into build/handoff/base and build/handoff/eco (see the hand-off note and the integration note in doc/).

Other targets: `make cases` and `make eco-cases` (regenerate tests/cases from the models), `make eco-rtl` and `make eco-tests` (the revised RTL and bench in build/eco), `make eco-synth`, `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make grt` (stops before detailed routing), `make eco` (detailed routing and the repair round on the routed database), `make route`, `make final`, `make gds`, `make early`, `make picture`. A stage runs again only when the content of its scripts or its section of flow/config.mk changes. `signoff run signoff/huningue.toml -D variant=NAME` judges another flow variant.

Layout of the repository
------------------------

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file |
| eco/ | the revised revision: RTL and bench patches, its bench list and the ECO layout scripts |
| formal/ | the equivalence proofs of the surviving mutants |
| tb/ | the self-checking testbench and the four-state reset bench |
| model/ | the cycle-exact reference model and the case generator |
| tests/cases/ | stimulus and expected traces, generated by model/gen_cases.py and model/gen_eco_cases.py |
| constraints/ | the SDC for both modes |
| flow/ | ORFS configuration and Tcl hooks (floorplan, pins, macros, grid, scan, placement, clock tree, routing) |
| scripts/ | the project's own checks (floorplan, scan shift, four-state reset, clock report) and the hand-off view scripts |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, test plan, hand-off and integration notes |
| runs/ | run table, run records and pictures |
