Huningue-SSA
============

Huningue-SSA is the sparse INT8 systolic array of the camera inference chip. It is one flat sky130hd block with a 6 by 8 output-stationary array of 4:1 sparse multiply-accumulate cells, six 256x32 activation SRAMs and three 512x32 weight SRAMs. It takes a 64-bit refill stream of configuration, weight and activation packets on its west edge and sends requantized, reordered INT8 results out of its east edge under credit flow control, at 48 MACs per cycle. The block is closed at ss_100C_1v60 with 5% OCV in two speed grades, 75 MHz for releases 1.0 and 1.1 and 83.3 MHz for release 2.0, the chip's next grade, with every other target unchanged. The SRAM macros have a typical view only, so the figures of paths through them are estimates at ss and ff. Release 2.0 is the released design.

![routed layout of release 2.0, base revision](runs/6_final_grade83.png)

Final database of run grade83-2, release 2.0's base revision. The activation SRAMs are in the west, the weight band in the north, the array in blue, the drain in green, reorder and the result port in purple, and the control region in red and orange. The 768 spare cells are the black squares, dense in the control region where the revised revision changes the logic, and in clusters over the array.

The block ships in two revisions. The base revision is the frozen RTL through the whole flow. The revised revision adds the weight banks that let the next layer's weights load while the array runs, as an RTL patch (eco/rtl.patch) and a scripted ECO on the base revision's final database.

Releases
--------

| release | grade | base revision | revised revision | state | commit |
|---|---|---|---|---|---|
| 1.0 | 75 MHz | route-4 | eco-5 (placed ECO) | signed off and released | 34718d4 |
| 1.1 | 75 MHz | spares-1 (spare cells) | metal-4 (metal-only ECO) | signed off and released | b432407 |
| 2.0 | 83.3 MHz | grade83-2 (spare cells) | metal83 (metal-only ECO) | both levels signed off and released (`--release` SIGNOFF PASS on both); **the released design** | 163ab16 (base level 02777f0) |

Every figure in this README belongs to release 2.0 unless it names another release. runs/signoff.csv holds the recorded figures of release 2.0 (`huningue_83`, run grade83-2, recorded at commit a84c696, and `huningue_83_eco`, run metal83, recorded at commit 163ab16) and of release 1.1 (levels `huningue` and `huningue_eco`). runs/signoff_1.0.csv holds release 1.0's.

Release 2.0 is rebuilt from its own commit (163ab16), since main now builds release 2.1's design, and so are releases 1.0 and 1.1, each with the locked limits files copied into the checkout before the build. Their figures, records and open items, and the work that led to each release, are kept in [the release history](doc/release_history.rst).

Release 2.0 at 83.3 MHz
-----------------------

Release 1.1's signed-off databases, timed at 12.0 ns with the SPEF of their sign-offs, miss by -0.834 ns. Every failing group is launched by `advance_ctrl/advance_result`, whose loop crossed the die to the result port and back (runs/critical_paths_83_spares.txt, runs/critical_paths_83_metal.txt). The RTL was therefore restructured for the grade without a cycle of difference at any port or SRAM pin. The credit counter and its ready check moved beside `advance_ctrl` with copies of the drain's last valid flags, and the refill port's write pointer and ready register were restructured (specification, section "Enables").

Both levels give SIGNOFF PASS with the lock, the base revision (run grade83-2) on `huningue_83` and the revised revision (run metal83, the metal-only ECO on grade83-2's final database) on `huningue_83_eco`. `signoff run --release` passes on both (runs/release.rst), and the project's own checks pass on both layouts.

The kit has one view of each SRAM macro, `TT_1p8V_25C`. The flow loads it at both of its corners (flow/config.mk, section CORNERS), the constraints give its delays a 10% derate (constraints/huningue.sdc, section DERATES), and the sign-off reads the same view at ss, tt and ff. Every figure of a path that starts or ends at an SRAM pin is therefore an estimate at ss and ff. These are the read data from the falling edge into the array and the weight skew registers, the setup of `csb1`, `csb0`, the addresses and the write data at the end of the advance loop and the header take, and hold at ff on the same pins. The SRAM share of the power (105.3 of 205.1 mW) rests on the same view and on the sign-off's fixed 8.0 mW per macro, so it is an estimate too. The tables mark these figures, and the read path's risk is under Open.

### Targets and results

Figures come from the base level's sign-off of run grade83-2 unless the last column names another run. That sign-off is `make FLOW_VARIANT=grade83 signoff-base SIGNOFF_JOBS=7`, which runs `signoff run signoff/huningue_83.toml -D variant=grade83 -j 7 --record`, at commit a84c696 (57 minutes, SIGNOFF PASS, recorded in runs/signoff.csv, record in runs/grade83.rst).

| target | limit | measured | state | run |
|---|---|---|---|---|
| cycle-identical to release 1.1 at every port and SRAM pin | proved, both revisions | base and revised pass by k-induction (smtbmc, z3), a run on a wrong copy fails | met | `make restructure-proof` |
| bench, coverage, mutants, gate simulation at 12.0 ns | as release 1.1 | 15 of 15 on RTL, 24 of 24 gate-level items; coverage 3 of 3; mutants 2 of 2 (survivors proved equivalent by `make formal`) | met, base level | sign-off grade83-2 |
| the advance loop at 12.0 ns | no negative slack | activation `csb1` +3.067 ns and weight `csb1` +4.203 (both estimates, SRAM view), `row_step` +3.120, `read_step` +3.842, `row_ready` +2.919 (release 1.1 at 12.0 ns: -0.834, -0.507, -0.218, +0.013, +0.204); no register-to-register group under +0.3 ns | met; the `csb1` figures are estimates | `scripts/loop_groups.tcl` and `make critical-paths` with the sign-off's SPEF (runs/loop_groups_83.txt, runs/critical_paths_83_grade83.txt) |
| refill inputs, `refill_ready` at 12.0 ns | no negative slack | +0.257 and +0.366 ns (release 1.1 at 12.0 ns: -0.154 and +0.173); result credit +3.661, result outputs +4.000 | met | `make critical-paths` with the sign-off's SPEF |
| setup, hold every mode and corner | no negative slack | func setup +0.257 / +1.538 / +2.020 ns at ss / tt / ff, hold +0.455 / +0.206 / +0.098; shift setup +5.320 / +7.527 / +8.385, hold as func; TNS 0 everywhere. These worst paths are port and register paths. The SRAM paths within the check are estimates at ss and ff: activation read data +1.908 ns and weight read data +2.251 at ss, write data into `din0` +2.247 at ss, and hold at the SRAM input pins at ff, whose figure the records do not hold | met; SRAM paths estimates at ss and ff | sign-off grade83-2 |
| slew, capacitance, fanout, antennas | no pin over, no net over the rule | electrical 19 of 19, antenna 1 of 1 | met | sign-off grade83-2 |
| clock insertion, skew | at most 3.0 ns at every corner | 2.849 / 1.612 / 1.093 ns at ss / tt / ff (mean 2.358 / 1.335 / 0.916), skew 0.672 ns at ss; clocks 10 of 10; the SRAM clock pins load their branches with the typical view's capacitance | met | `make clock-report` with the sign-off's SPEF; sign-off |
| utilization at floorplan with spares, floorplan | about 46%; 72 checks | 768 spares (1.15% of placed cells), 46.02% with them; 72 of 72 on the final database | met | grade83-2, floorplan check |
| scan | 8 chains within one register | 8 chains of 859, SCAN SHIFT PASS | met | `make scan-sim` on the final database |
| period in every reader | 12.0 ns in func, 40 ns in shift | the flow's SDCs read `create_clock -name clk -period 12.0000`; the sign-off's bench, power and timing ran at 12.0 ns (`period_ns` 12 in the record) | met | grade83-1, sign-off grade83-2 |
| power, IR drop | IR drop at most 3% | 205.1 mW at tt (release 1.1 at 75 MHz: 191.4), of which the SRAMs' 105.3 mW (72.0 fixed, 33.0 on the clock pins, 0.36 read data and leakage, runs/power.rst) are an estimate; 0.061% | met; SRAM share an estimate | sign-off grade83-2 |
| DRC, LVS | clean | drc 3 of 3, lvs 11 of 11 (SRAMs as black boxes) | met | sign-off grade83-2 |
| revised revision `huningue_83_eco` | SIGNOFF PASS, metal only | SIGNOFF PASS, 30 checks; 0 cells added, moved, removed or resized (frozen 6 of 6), 130 spares and one spare diode used, no net over the antenna rule | met | sign-off metal83 (`signoff run signoff/huningue_83_eco.toml -D variant=metal83 -D base=grade83 -j 10 --record`, commit ddd59b1, recorded at 163ab16) |
| hand-off views at the grade | as release 1.1 | both revisions written; LEFs equal to each other and to release 1.1's but for the base revision's antenna lines, pin order release 1.1's; one corner per timing-model session | met | `make handoff FLOW_VARIANT=grade83` (runs/grade83.rst) |
| release | `--release` on both levels | SIGNOFF PASS on both levels (`huningue_83` at 02777f0, `huningue_83_eco` at 163ab16), with the SRAM paths on the typical view as above | met | runs/release.rst |

### Base and revised revisions

Each column comes from that level's sign-off, and the revised revision's record is in runs/grade83.rst. Timing is taken from the sign-off timing reports, as the minimum over each report's paths. The worst setup and hold paths are port and register paths, and the SRAM paths within those rows are estimates at ss and ff, as above.

| | base (grade83-2) | revised (metal83) |
|---|---|---|
| clock | 83.3 MHz (12.0 ns) | 83.3 MHz |
| verdict | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (frozen among them) |
| setup WNS func ss / tt / ff (ns) | +0.257 / +1.538 / +2.020 | +0.258 / +1.508 / +2.002 |
| hold WNS ss / tt / ff (ns) | +0.455 / +0.206 / +0.098 | +0.455 / +0.206 / +0.098 |
| shift setup ss / tt / ff (ns) | +5.320 / +7.527 / +8.385 | +5.326 / +7.526 / +8.385 |
| TNS | 0 | 0 |
| refill inputs, `refill_ready`, result credit, result outputs (ns, ss func) | +0.257, +0.366, +3.661, +4.000 | +0.258, +0.317, +3.661, +4.000 |
| header take at 12.0 ns, csb0 (estimate, SRAM view) / `row_ready` worst (ns, flow SPEF) | +3.286 / +3.089 | +2.607 / +3.091 |
| clock insertion max ss / tt / ff, skew ss (ns) | 2.849 / 1.612 / 1.093, 0.672 | 2.850 / 1.613 / 1.093, 0.672 |
| cells placed, spares | 76,197, 768 spares | 0 added, moved, removed or resized |
| ECO | | 130 spares and 1 spare diode used; 349 nets with other wires, 127 new |
| power at tt (SRAM share an estimate), IR drop | 205.1 mW, 0.061% | 205.1 mW, 0.061% |
| DRC, LVS | clean | clean |
| recorded, released | a84c696, 02777f0 (`--release`) | 163ab16, 163ab16 (`--release`) |

The revised revision's layout is [runs/6_final_metal83.png](runs/6_final_metal83.png), drawn by `scripts/layout_picture.py`. The 130 spares that took the new gates and registers, and the spare diode that the antenna step joined, are marked black, all in the control region. `make eco-picture` draws it again from the ECO's own record of the spares in use (`spares_used.txt`, checked against the database first), byte for byte.

Building
--------

Required tools, as installed on the build machine:

- `signoff`, the project's sign-off command
- OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`)
- Yosys with read_slang, SymbiYosys and z3, for the mutant proofs and the ECO patch's proofs
- Verilator 5, Icarus Verilog, KLayout and Python 3
- the sky130A kit with its SRAM macros (`PDK_ROOT`)

Main's `make signoff` builds the 83.3 MHz grade, that is flow variant `grade83` and ECO variant `metal83`, signed off as levels `huningue_83` and `huningue_83_eco` (`signoff/huningue_83.toml`, `signoff/huningue_83_eco.toml`). Its RTL is release 2.0's with every SRAM port's clock gated (release 2.1, not yet released); release 2.0's own RTL is release 1.1's with the advance loop restructured. `FLOW_VARIANT=spares` builds the same RTL at 75 MHz with release 1.1's flow (levels `huningue` and `huningue_eco`). That build is no release and has no recorded figures.

### Test command

CI runs

    make ci

It runs the model's self-tests (base and revised), the revised RTL's lint and the four-state reset check. Then it runs side by side the function checks of both levels of the default build (`signoff run signoff/huningue_83.toml ... --only lock,design,bench,coverage,mutants` and the same for `huningue_83_eco`) and the flow through global placement (flow variant `grade83`, with its spare cells), followed by `signoff run --early`, the floorplan check and the scan shift simulation on the globally placed database.

Clean-checkout runs with an empty HOME:

- 83a86d7 (release 2.0 the default) passed in 25 minutes (1,504 s), beside no other run
- 21af4d3 (the grade the default, global placement without the routability loop) passed in 28 minutes (1,699 s), beside the grade's own placement run
- 4b264bc (with the routability loop) passed in 38 minutes (2,271 s), 27 of them global placement
- b432407 (release 1.1 the default) took 40 minutes beside both release runs
- 37a5f40 (release 1.0 the default) took 21 minutes alone
- b6972b1 (flow variant `spares` the default, 2,417 s) failed the floorplan check on its globally placed database, with 4 repair buffers of the array inside a macro halo, which global placement's hook now moves out (`flow/halo_clear.tcl`)

### Sign-off and release

`make signoff` builds the base revision's GDS and runs its full sign-off. It then builds the revised revision by the metal-only ECO on it (`make eco-layout`) and runs that level's sign-off, both with `--record`. The project's own checks follow on both layouts:

| target | check |
|---|---|
| `make formal` | the mutant proofs |
| `make restructure-proof` | the restructured RTL against release 1.1's |
| `make power-proof` | the SRAM clock gates: the RTL against release 2.0's, and each gate open whenever its port is selected |
| `make xcheck` | four-state Icarus run, no unknown control output after reset |
| `make scan-sim` | a shift through all eight chains |
| `make clock-report` | insertion delay, skew and clock-path slew at every corner and mode, limit 3.0 ns |
| `make critical-paths` | the worst paths at sign-off: the five worst setup groups in func at ss, every setup group under +0.3 ns (`CRITICAL_NEAR_NS`), the worst hold path at ff, the worst path of each port group in both modes, and the worst enable of the SRAM clock gates |
| `make check-floorplan` | outline, utilization, macros, pins, regions and chain balance |

`make critical-paths` reads the sign-off's SPEF, one corner per session, at the periods of the level's sign-off configuration (`CRITICAL_SIGNOFF`).

Run `make signoff` as `make -k -j 2 signoff`, so that the ECO runs beside the base revision's sign-off. Each level's own checks follow that level's sign-off, and the revised RTL and bench are copied once, before the ECO's synthesis and the revised level's sign-off. On run grade83-1, at 8 threads, global placement took 27 minutes (15 without the routability loop, as the flow now runs), the clock tree 4, global routing 20 and detailed routing 84.

`make release` then runs both levels with `--release` against the recorded figures, because the sign-off command refuses `--record` and `--release` in one run. `make handoff` writes the hand-off views of both revisions into build/handoff/base and build/handoff/eco (see the hand-off note and the integration note in doc/). `make header-paths` compares the header take's paths into the activation SRAMs' csb0 pins and the row-ready registers on both final databases.

### Variants

Every target follows `FLOW_VARIANT`. `grade83` (the default) and `spares` are the base flow with `flow/spares.tcl` after global placement and one more repair pass after the antenna rounds, at 12.0 and 13.333 ns, and `base` is release 1.0's flow. The revised revision follows `ECO_VARIANT` (`metal83` on `grade83`, `metal` on `spares`, `eco` on `base`), and every ECO variant named `metal*` is the metal-only ECO (`eco/metal.tcl`, `eco/metal_timing.tcl`, `eco/metal_antenna.tcl`).

The grade's variants take `FUNC_PERIOD_NS` = 12.0, which the SDC reads in the flow's own sessions and in func mode where the sign-off gives no period, and ABC's clock period of 12,000 ps. Scan shift stays at 40 ns. The levels follow the variant, `huningue_83` and `huningue_83_eco` for the grade and `huningue` and `huningue_eco` otherwise. Each includes its locked limits and `signoff/huningue_entries.toml`, which holds the shift-mode port budgets, scan ports, macros, crossings and scan entries that every level shares. `signoff run signoff/huningue_83.toml -D variant=NAME` judges another flow variant at the grade, and `signoff/huningue.toml` does so at 75 MHz.

### Other targets

`make cases` and `make eco-cases` regenerate tests/cases from the models, and `make eco-rtl` and `make eco-tests` write the revised RTL and bench in build/eco. The flow's stages are `make eco-synth`, `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make grt` (which stops before detailed routing), `make eco` (detailed routing and the repair round on the routed database), `make route`, `make final` and `make gds`. The remaining targets are `make early`, `make picture` and `make eco-picture`.

A stage of the base revision runs again only when the content of its scripts or its section of flow/config.mk changes. The ECO's steps follow the dates of their files.

Release 2.1 (in progress)
-------------------------

Release 2.1 recovers power at the same grade and makes the whole build fit a working session. It is not released, and release 2.0 stays the released design until 2.1 passes. Every figure above is release 2.0's.

Main's `make signoff` now builds release 2.1's design: the 83.3 MHz grade with every SRAM port's clock gated by its select, and the flow changes below. The target is `power_mw` at most 192 mW at tt on the bench's workload on both grade levels, against 205.1 mW in release 2.0's sign-offs, with every other figure of release 2.0 kept.

| item | state | figure | run or check |
|---|---|---|---|
| power by group of release 2.0 | measured | SRAM clock pins 33.0 of 205.1 mW (estimate, SRAM view), selected 9 to 18% (write) and 73% (read) of the workload | runs/power.rst |
| SRAM clock gates (18 `sdlclkp_4`, test enable `scan_en`) | in the RTL | about 18.9 mW expected on the workload (estimate, SRAM view) | runs/power21.rst |
| RTL against release 2.0's, base and revised | proved | every port and SRAM pin equal in every cycle, each gate open whenever its port is selected; 6 negative runs fail | `make power-proof` |
| bench, coverage, mutants on the new RTL | pass | both levels | `signoff run ... --only lock,design,bench,coverage,mutants` |
| gates beside their SRAM pins, out of the control region and channels | met on trial power-3 | floorplan check 72 of 72 on its placed and clock-tree databases | runs/power21.rst |
| advance loop with the read gates | met on trial power-3 | at least +2.37 ns at the clock tree (grade83-2: +3.18 with the same estimates) | runs/power21.rst |
| wire estimate with the kit's resistance per corner | in the flow | routed repair round read 90 slew pins (grade83-2: 246) | runs/power21.rst, runs/build_time.rst |
| build within a session | open | run main-1 built main from a clean checkout, but over two sessions and at the commits named in runs/power21.rst: base flow 2 h 48 min to GDS with no other run beside it (grade83-2: 5 h 02 under load), metal ECO 1 h 54 min, sign-off of both levels side by side 61 minutes, about 5 h 40 min in all as `make -k -j 2 signoff` would run it; one `make signoff` of one commit within one session has not run | runs/power21.rst, runs/build_time.rst |
| `power_mw` at most 192 mW, both levels | met on run main-1 (not recorded) | 182.97 mW (`huningue_83`) and 183.01 mW (`huningue_83_eco`) at tt on the bench's workload, SIGNOFF PASS on both levels with `--record` at commit 48a38f9, the record not kept; the SRAM share is an estimate from the typical SRAM view | runs/power21.rst |
| revised revision as a metal-only ECO on the new base | met on run main-1 (not recorded) | `huningue_83_eco` SIGNOFF PASS, 30 checks, at commit 48a38f9: 0 nets over the antenna rule, 0 pins over the slew, capacitance and fanout limits in func and shift at every corner, setup +0.127 ns, hold +0.065 ns, 0 cells added or moved, 132 spares used (the layout step's 129, spare buffers `spare_buf_4_321` for the 9 loads of `refill_port/patch_47_net` and `spare_buf_6_272` for the 3 of `weight_store/patch_58_net`, and `spare_diode_2_305` on `net10475`); the project's own checks pass on its layout. `make signoff` of commit 651e8d0 had failed this level on 14 pins over the slew limit at ss (worst 1.219 ns against 1.0) and 2 nets over the antenna rule (453.17 and 464.77 against 400, met2) | runs/power21.rst, runs/6_final_metal83_main1.png |
| antenna diodes by cause | measured | 6,843 diodes on grade83-2, 4,027 from the 30% margin rounds; a 5% margin gives 3,231 at global route (not yet in the flow) | runs/antenna_diodes.rst |

Open
----

- Release 2.1 (above): the clean-checkout `make signoff` at one commit within one session with `--record`, and `make release`, the antenna step's margin and the metal ECO's whole-design routes as runtime levers, two builds of one commit compared, the growth of the sign-off's excepted endpoints (1,472 against 1,356) on power-3, and the hand-off views.

- The SRAM paths at ss and ff stay estimates until views of these macros at the sign-off corners exist, and the read path is their largest risk. The kit's older 32x256 macro has a 100 C view whose read delay is about 5.9 to 7.8 ns after the falling edge, against 0.42 ns (activation) and 0.47 ns (weight) in the typical view with the derate. With that delay, the activation read path would miss by about 3.6 to 5.5 ns at 83.3 MHz and by about 2.9 to 4.8 ns at 75 MHz, and the weight read path by about 3.2 to 5.1 ns at 83.3 MHz (integration note, section "SRAM read path", from run grade83-2's sign-off SPEF).
- A clean-checkout `make signoff` of the grade has not run as one command within one session. Run main-1 built main from a clean checkout in steps over two sessions: base flow 2 h 48 min, metal ECO 1 h 54 min, sign-off of both levels 61 minutes, about 5 h 40 min as `make -k -j 2 signoff` runs them, which leaves little of a working session before it must land (runs/power21.rst). Before that, a clean-checkout `make -k -j 2 signoff` of commit a84c696 reproduced grade83-2's databases byte for byte up to the first pass of the repair round and was stopped there. The metal ECO ran twice from copies of the same base files in two build folders, and the two runs' wires are equal. Both release 2.0 sign-offs ran in the main build folder, whose stages the Makefile ran at the commits named in runs/grade83.rst.
- The two levels of release 2.0 ran `--release` at different commits. The base level ran at 02777f0, before the antenna step's last fix, which touches only the revised revision's ECO scripts, and the revised level at 163ab16, the commit that records it.
- CI takes 21 to 40 minutes, not the 20 that were aimed at, because global placement alone takes most of it.

Known weaknesses
----------------

### At the grade

- The mutant proof advance_q (`make formal`) had not been run since the restructuring, and it failed its induction on the restructured RTL until its lemma covered the credit check's own advance copy (15 copies, not 14). The project's own checks can therefore lag behind a design change.
- `scripts/header_path_report.tcl` without a SPEF estimated every wire with no resistance or capacitance until it read the platform's RC script. Its figures with a SPEF, used for release 1.1, are not affected.
- `formal/restructure_miter.sv` and `formal/restructure.py` repeat much of the mutant proofs' miter and job writer with their own instance names and a stricter SRAM pin check, where one shared file could serve both.
- The restructure proof's failing run changes the refill port's ready register, not the credit copies (a copy loaded from the wrong lane failed the induction in a run that is not a make target). Like the mutant proofs, it lets registers of the same name in both designs start from the same unknown state.
- Global placement's timing-driven repair leaves buffers inside macro halos (4 on flow variant `spares`, 8 in the grade's trial), which its hook now moves to the nearest place outside before legalisation. With the routability loop, global placement took 27 minutes on the restructured RTL against 18 on release 1.1's (13 rounds instead of 8), and without it, as the flow now runs, 15 to 16 minutes.
- The metal ECO's held layout step frees base nets whose wires lie beside the patched spares and routes them again from scratch. At the grade three of those, and one patch net, came out as long met2 wires into the gate with the hop to upper metal next to the driver, and broke the antenna rule. The antenna step mends such nets afterwards. A base net gets its base wire back and keeps it, with the 101 nets beside the two kept wires freed to give way, and other nets are routed on met3 and met4 globally. The layout step that causes them is unchanged, and the freed neighbours add 46 nets with other wires than the base revision's (349 in all).
- Jumper insertion by `repair_antennas -jumper_only` did not serve in the held session, because it read the session's wires as detailed routing (`GRT-0121`).
- The spare diodes stand near the change, and the nets that broke the rule at the grade had their gates 198 to 564 um from the nearest one.
- On run main-1 the metal ECO's antenna step converged only in its last checks: its rounds found 4, 2 and 1 nets over the rule, mostly base nets into the input buffers of the first weight SRAM whose wires the ECO's routes had changed, and after the last route one more net (`net10475`), which took a spare diode 90.3 um away. Each round's free route can move other base nets over the rule; where the last check still finds nets after its three tries, the step ends with a warning and the sign-off's antenna check fails.

### In the flow

- The detailed placer crashes in its padding check when it places new cells beside the tie cells' padding, so flow/spares.tcl places the spares with its own row search and fixes them.
- `check_placement` in a session of its own reports every cell off its site, so that step leaves the check to the flow's detailed placement.
- The metal ECO's held routes leave router violations between held and free wires, so the antenna step ends with a route with the router free, which moves the wires near them. The held route also lets the router move free nets beside the spares, and it costs about 30 minutes a route. The counts on release 1.1 are in the release history.
- Cells that the revised revision no longer uses stay on their nets in the metal ECO, so their inputs still load those nets.
- No metal density fill is added, and the density rules are not judged.
- repair_antennas crashed on the repaired database of route-2 (a segmentation fault in the tool), so the repair round places its own diodes.
- The slew repair after the diodes at global routing works on placement parasitics, because on the global routes' estimate it stops with EST-0104. 77 slew pins are therefore left to the repair round.
- The repair round's router retry removes the wires of a net whose pin has no access point, and no cause has been found for the missing access point (one register's RESET_B on route-3's database).
- The bench's list of extra cases per run is fixed inside the bench, because the sign-off bench takes at most twelve runs.
- The mutant proofs rest on the abstractions listed in the test plan.
- CI's layout part stops after global placement, and its floorplan and scan checks run on the globally placed database.
- The placed ECO's timing step routes its repairs again without a new extraction, so the first reading of that routing is the antenna step's (on eco-5 it found 0 slew pins). The metal ECO's timing step runs twice, the second pass on an extraction of the first one's routes.
- The port budgets of each revision's SDC are measured from the register nearest its tree's mean arrival, which is a different register in the two revisions (the same budgets and insertion).

Size and structure
------------------

The plan estimated 37,000 cells. The first synthesis gives 63,400 cells (0.42 mm2), because ABC's area script with no adder map builds carry trees for every adder, which the PE's 24-bit accumulate needs to fit the period (runs/synth.rst). The planned size in the specification is corrected to this count. The locked limits state 74,000 cells as the planned size, which is twice the requirement's estimate, and the size check passes against it.

The block is flat, so there is no hierarchy to time flat.

RTL freeze was declared at commit 157d222. Since then an RTL change needs a reason from a report, a review or a failing test.

Layout of the repository
------------------------

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file |
| eco/ | the revised revision: RTL and bench patches, its bench list and the ECO layout scripts |
| formal/ | the equivalence proofs of the surviving mutants, and the proof that the restructured RTL matches release 1.1's |
| tb/ | the self-checking testbench and the four-state reset bench |
| model/ | the cycle-exact reference model and the case generator |
| tests/cases/ | stimulus and expected traces, generated by model/gen_cases.py and model/gen_eco_cases.py |
| constraints/ | the SDC for both modes |
| flow/ | ORFS configuration and Tcl hooks (floorplan, pins, macros, grid, scan, placement, clock tree, routing) |
| scripts/ | the project's own checks (floorplan, scan shift, four-state reset, clock report, critical paths), the hand-off view scripts and the spare-cell map |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, test plan, hand-off and integration notes |
| runs/ | run table, run records and pictures |
