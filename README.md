# Ditchling-BFP

Ditchling-BFP is the partitioned-hash Bloom filter prober of a storage scan offload chip. It takes up to two rows a cycle from the scan decoders on a 288-bit valid/ready stream, probes each row's 64-bit keys against up to `FILTER_SLOTS` pushed Bloom filters, and returns one keep bit a row, in row order, to the selection-vector writer. Four hardened probe lanes (`bfp_lane`), each holding a full replica of the filters in eight 256x64 SRAMs, do the probing. The top (`bfp_top`) deals the rows, reorders the verdicts, keeps the statistics that reorder and disable filters, carries the fabric's 544-bit bus through two stations, and holds the PLL that makes the 1.125 GHz core clock. The target is ASAP7 with OpenROAD-flow-scripts.

![The subsystem from its merged GDS: four lanes with their own layout around the spine, PLL at the south end (build 4, `make handoff-image`)](runs/bfp_top_build_4.png)

`make signoff` has built both levels from a clean checkout to GDS once (commit 7e90bd5, clean build 1, `runs/signoff_clean_1.rst`). The top was then rebuilt incrementally: from its synthesis (build 2, flow files of 94861be, `runs/bfp_top_clock_1.rst`), from its clock tree (build 3, 2437a3a, `runs/bfp_top_build_3.rst`), and from its detailed route through the slew ECO stage (build 4, f082e22, `runs/bfp_top_build_4.rst`; build 5, the same stage with the flow's cells not to use, 3d17867, `runs/bfp_top_build_5.rst`). Build 5 was made in a scratch copy of build 4's work folder at 6 threads, as a preview of the release build's top. On build 5 every group of the top's sign-off passes across two runs (top sign-off run 6, which failed only levels and record because the scratch folder had no lane sign-off run, and an `--only lock,levels,power,record` run with the lane's run in place), but no single full run gave SIGNOFF PASS.

The release build, `make signoff` from a clean checkout of 05ebaa3 with an empty build folder (`runs/release_1.rst`), is under way: the lane is built and signs off (lane sign-off run 9, SIGNOFF PASS, and `signoff run --release`, SIGNOFF PASS); the top is routed to GDS (its final database and netlist are the same bytes as build 5's), and its sign-off run had just begun when the session stopped, so the top is not signed off. **The design is not signed off**, and release 1.0 has not been cut (section "Release"). The rest of what is open is listed below and in `signoff/pending`.

The RTL is frozen from commit 9584e7b on (the RTL last changed in 3780338). From here an RTL change needs a reason from a report, a review or a failing test. Since the freeze the RTL changed once, in e5f39cd: every assertion holds from the first reset on, since from a random start the checks fired on the state before the reset reached their blocks (reason: the top's gate-level simulation, 0 of 24 in top sign-off run 1; record `runs/rtl_random_start.rst`). No design logic changed.

## Release

Release 1.0 has not been cut. Its build is `make signoff` from a clean checkout of 05ebaa3 (the RTL, flow and constraints of 64afffe; 05ebaa3 drops the top's electrical row from `signoff/pending`, since sign-off fails a row under which nothing fails), followed by `signoff run --release` at both levels (`runs/release_1.rst`).

| level | release build | `signoff run --release` |
|---|---|---|
| `bfp_lane` | lane sign-off run 9: SIGNOFF PASS, 29 groups, lock compared; setup +15.5 ps, hold +4.7 ps, 51.78 mW | SIGNOFF PASS |
| `bfp_top` | routed to GDS, its final database the same bytes as build 5's; its sign-off run began and was ended by the session's stop | not run |

Open at this point: the top's release-build sign-off and the release build's own checks (not run). Flat timing passes on build 5 only with the check's change after 05ebaa3 (see "Open items"). Until both levels read SIGNOFF PASS from this build, the design is not signed off.

## Targets and measured results

Each figure names the commit it was measured at and the run that made it. Run records are in `runs/`; "not run" means no figure exists yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained throughput (`bench_rows_per_cycle`) | at least 2.0 rows a cycle | 2.0 | 8d7c070, top sign-off run 1 (`runs/bfp_top_signoff_1.rst`); lane sign-off run 2 |
| selectivity loop, every lane | at most 14 cycles | 13 with the result queue full, 11 with every context on one bank, 12 with every context on one bank as the window ends | 7e90bd5, clean build 1, `make check-loop` |
| size | about 104,000 cells | 101,929 logic cells (110,131 with buffers and ties) at `FILTER_SLOTS` = 7 | a56c8e1, flow synthesis, `runs/filter_slots.rst` |
| lane cells | 44,000 at most (locked) | 22,958 after synthesis (sign-off's count); 31,453 standard cells routed | 7e90bd5, clean build 1, lane sign-off run 5 (`runs/bfp_lane_signoff_4.rst`) |
| top cells | 32,000 at most (locked) | 18,629 logic, 20,235 in all after synthesis; build 4: 37,220 instances routed (build 3's 37,190 and 30 slew buffers), 4,167 hold buffers (3,840 at the clock tree, 327 at global route), against 41,351 and 9,142 in clean build 1 | a796e24, `runs/bfp_top_place_1.rst`; builds 3 and 4 (`runs/bfp_top_build_3.rst`, `runs/bfp_top_build_4.rst`) |
| lane starting utilization | 52% | 52% (the plan sizes the core for it) | 7e90bd5, clean build 1, lane plan (`runs/bfp_lane_signoff_4.rst`) |
| lane outline | from 52% | 100.386 x 170.370 um die (17,102.8 um2), core 100.386 x 169.290 um | 7e90bd5, clean build 1 (`runs/bfp_lane_signoff_4.rst`) |
| die outline and aspect | 1.3 to 1.4 | 290.898 x 378.810 um, 110,195 um2, aspect 1.302 | 7e90bd5, clean build 1 (`runs/signoff_clean_1.rst`) |
| plain channel between lanes | at most 12 um | 11.838 um | 7e90bd5, clean build 1, top plan |
| lane port registers beside their lane | 30 um at most from the lane pin | met by all four copies; build 4: largest 25.7, 26.3, 18.9 and 18.1 um (NW, NE, SW, SE), means 5.9 to 6.6 um; 63 to 175 um in clean build 1 | build 4, `make check-top-floorplan` on the routed database (`runs/bfp_top_build_4.rst`) |
| placed setup WNS at SS | at least -44 ps | top +63.6 ps, lane +25.2 ps, TNS 0 at both | 4479daf and 33a54b3, flow reports, `runs/bfp_top_route_1.rst` |
| routed setup and hold, flow's final report | no negative slack | lane setup +15.51 ps, hold +4.44 ps at FF (ECO reading); top build 5: setup +11.50 ps at SS, hold +6.56 ps at FF before its ECO, which found nothing to swap (build 4: +0.93 ps setup before 16 swaps) | f082e22, lane final stage; build 5, final stage (`runs/bfp_top_build_5.rst`) |
| lane setup and hold, SS and FF, `func` and `scan`, extracted | no negative slack | setup +15.5 ps at SS; hold +4.7 ps at FF (an input port path; configuration queue to SRAM +12.1 ps) | 05ebaa3, release build, lane sign-off run 9 (`runs/release_1.rst`); lane runs 7 and 8 read the same |
| top setup and hold, views of the lanes | no negative slack | setup +11.5 ps at SS, hold +2.1 ps at FF in `scan` (slack passes, 30 of 30 items); build 4 read +2.9 and +1.9 ps | build 5, top sign-off run 6 (`runs/bfp_top_build_5.rst`) |
| flat timing across both levels, SS and FF, `func` and `scan` | clean in both orientations | pass: setup worst +10.9 ps (SS `func`), lane copies at their pins 83.9 ps (MY) and 139.8 ps (R0) at SS; hold worst +0.6 ps (FF `scan`, `row_data[261]`), +4.8 ps (FF `func`), +7.9 ps (SS `scan`). The port budgets count from the registers the top's own timing chooses; before that change the check counted them from a register inside the SE lane copy and read -0.08 ps at SS `scan` on `row_data[1]` (build 4: setup -32.5 ps) | build 5, `make check-flat` with the check of 1e2b121 (`runs/bfp_top_build_5.rst`); not yet run on the release build |
| forwarded clock `core_clk_out` | edge leaves the pin within 30 ps of the mean register arrival | -18.5 ps at SS, +14.1 ps at FF (pin buffer in RVT, chosen by the ECO); build 2 read -36.4 ps at SS | build 5, `make check-flat` (`runs/bfp_top_build_5.rst`) |
| routing and DRC | clean | lane and top: routing pass, 0 router violations (the top's slew ECO routed to 0 as well); DRC pass at both (markers of rules that stock blocks break too are not judged) | lane sign-off run 9 (release build); build 5, top sign-off run 6 |
| LVS | clean | lane pass; top pass (traced metal to cell pins; the kit has no LVS deck) | lane sign-off run 9 (release build); build 5, top sign-off run 6 |
| lane clock | slew 60 ps at TT, port skew 44.4 ps | slew 30.6 ps; port skew 34.7 ps at SS, 0 of 986 port registers over | 7e90bd5 build, lane sign-off run 5 |
| top clocks | as locked | all 22 items pass | build 5, top sign-off run 6 |
| SLVT share | at most 35% of cells | lane 10.9% of cells (8.7% of area), top 5.43% (4.35%), final netlists | lane of f082e22 and build 5, `make check-vt-lane`, `make check-vt-top` |
| scan shift, every chain (DR-5) | every chain shifts | lane: 4 chains, 4,529 flops, pass; top: 22 chains, 23,072 flops, pass | lane of 2437a3a and build 5, `make check-scan-lane`, `make check-scan-top` |
| four-state reset simulation | no unknown control output after reset | pass on the synthesized netlists | build 2, `make check-reset` |
| gate-level simulation | bench passes on the netlists | lane 24 of 24; top 24 of 24, with the bench's lock check | lane sign-off run 9 (release build); build 5, top sign-off run 6 |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | 436523c, `signoff run --only ... --record` |
| mutants, lane | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | 353c46b, lane sign-off run 6 |
| coverage | 90% of lines and branches | top 765 of 765 lines, 254 of 254 branches; lane 328 of 328 and 97 of 97 | 9584e7b, `make ci`; sign-off runs pass |
| static IR | 1.0% lane, 1.5% top, 1% at the PLL pins | lane 0.55% VDD, 0.58% VSS; top 1.09% VDD, 1.17% VSS; PLL pins 0.27% VDD, 0.76% VSS | lane sign-off run 9 (release build); build 5, `signoff run --only ir` with run 9 in place and `scripts/pll_ir.py` on it (build 4's run 5 read the same) |
| static IR, both levels summed per rail | 2.5% | VDD 1.641% (lane 0.547% + top 1.094%), VSS 1.746% (0.580% + 1.166%) | lane sign-off run 9 and build 5's `--only ir` run, `scripts/ir_summary.py` (lane run 8 and top run 5 on build 4 read the same) |
| PLL keep-out | 5 um cell halo, no top signal or clock wire over the PLL on M1 to M7 | nearest cell 5.022 um from the body; no signal wiring over it apart from 12 M5 pin accesses of its own nets; supply only as M8 and M9 straps and M7-to-M8 vias onto its own stripes | build 5, `make check-pll-keepout` |
| PLL control window and `pll_*` ports, SS and FF, extracted | 150 ps setup and hold against `ref_clk`; 40% of the reference period outside | control pins: worst setup slack 3403.5 ps (SS), hold 3877.2 ps (FF); ports: worst setup slack 4385.7 ps, hold 12.1 ps (FF, `pll_bandwidth[1]`); `lock` reaches one synchronizer first stage in each domain and nothing else (build 4: 3403.2, 3877.5 and 11.9 ps) | build 5, `make check-pll-interface` with top sign-off run 6's parasitics; build 4 with run 5's |
| reset held until lock, lock loss | core reset until lock; a lock loss resets the core and drops `core_rst_n_out` | every rise of `core_rst_n_out` in every bench run checked against the lock (34 in `resets`, 5 in `pll`, the earliest 20 core cycles after lock, against 16); three lock losses in traffic each reset the core | 7c2b12c, `signoff run --only lock,design,bench`; top sign-off run 5 (bench, gatesim) |
| CI time | toward 20 minutes | 1,192 s from an empty build folder | 15a2d96 (`mk/ci.mk`), `.ci/run` on this machine under load |
| power on the workload | (SRAMs at 2.5 mW each) | lane 51.78 mW; top 236.46 mW, each lane counted at its own run's figure | lane sign-off run 9 (release build); build 5, `signoff run --only lock,levels,power,record` with run 9 in place |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS, and PASS with `--release`; top: not signed off. Build 5 passes every group across top sign-off run 6 (levels and record failed there for want of a lane run in the scratch folder) and a four-group run with it; build 4's run 5 was SIGNOFF FAIL on electrical. The release build's top run has not been made | release build at 05ebaa3, lane sign-off run 9 (`runs/release_1.rst`); build 5 (`runs/bfp_top_build_5.rst`) |
Figures from placement rest on ideal clocks and placement parasitics, and the top's on a lane abstract from the placed lane, so they are estimates. The top's sign-off times the lanes through their Liberty views; flat timing reads both levels' netlists and extracted parasitics. The SRAMs have a typical view only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bfp_pkg` holds the constants and `FILTER_SLOTS` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the untimed reference model, the H3 matrix generator and the case generator |
| `tests/cases/` | test inputs written by the project (generated by `model/make_cases.py`) |
| `tests/loop/` | the selectivity loop simulation |
| `views/` | the PLL's LEF, Liberty and behavioral model |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan and scan scripts for each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the specification (`plan.rst`, `interface.rst`, `constraints.rst`), the design review table and the PLL integration note |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the installed tools of the `chip` machine: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and `signoff`, the machine's sign-off command, which judges every level. Only a run that ends in SIGNOFF PASS is signed off.

## Test command

```
make ci
```

It runs the model's unit tests and the case regeneration check, the PLL view check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, synthesis, floorplan and placement of `bfp_lane` with its constraint, macro and supply checks and the floorplan and scan target check, and `signoff run --early` on the placed lane and on the top's netlist. The parts run as five parallel make jobs, each at a fixed thread count, so that together they fit the CI machine's 15 cores: the lane flow at its own 8 threads, the function runs at 4 (top) and 3 (lane), and the early runs at 3 (lane) and 6 (top). Every part runs even when another fails, and the command fails if any part failed. The longest chain is the lane's placement, the top's netlist and the top's early run. From an empty build folder `.ci/run` took 1,192 s (19.9 min) at commit 15a2d96's `mk/ci.mk` on a 15-core machine that other flow runs loaded to a mean load average of 12.6 (the last landing before it took 1,955 s). `.ci/run` installs pytest and calls it.

## Other targets

| target | what it does |
|---|---|
| `make place` | both levels to placement from a clean checkout |
| `make lane-gds lane-views` | the lane to GDS, and its LEF abstract and Liberty at SS, TT and FF, each corner in a session of its own |
| `make top-gds` | the top to GDS: clock tree and routing against the routed lane's views (`make lane-views`), the lane's GDS merged in |
| `make signoff` | both levels to GDS, `signoff run` on each, the own checks and the hand-off views in `build/handoff` |
| `make check-scan-lane`, `check-scan-top` | scan shift simulation through every chain of a level's final netlist |
| `make check-reset` | four-state reset simulation in Icarus |
| `make check-vt-lane`, `check-vt-top` | SLVT share of the cells |
| `make check-flat`, `check-pll-ir` | flat timing across both levels at SS and FF in both modes, the top's port budgets counted from the registers that the top's own timing chooses (a session of the top alone first), and the drop at the PLL's supply pins |
| `make lane-check-floorplan`, `check-top-floorplan` | the floorplan rules of each level |
| `make report-lane-ports` | distance from each lane copy's port registers to their lane pins |
| `make report-clock-groups` | the routed top's clock groups at SS and FF, worst cross-group paths with their common-path credit, the forwarded clock at buffer and pin, and the hold buffers by cause |
| `python3 scripts/hold_gap.py` | hold at FF from the clock tree estimate to the extracted parasitics, by kind of endpoint |
| `make check-pll-keepout`, `check-pll-interface` | the PLL's cell halo and the wiring over it on the routed top; the PLL control window against `ref_clk`, the `pll_*` port budgets and the `lock` synchronizers at SS and FF with the sign-off run's parasitics |
| `make check-ir-summary` | the lane's and the top's static drop summed per rail against 2.5% |
| `make handoff`, `handoff-views`, `handoff-image` | the hand-off views under `build/handoff` with their `MANIFEST` (`handoff-views` from an existing build, without the flow's stages), and the picture of the merged GDS |
| `make check-self-tests`, `check-flat-self-test`, `check-pll-ir-self-test`, `check-top-floorplan-self-test`, `check-pll-keepout-self-test`, `check-pll-interface-self-test`, `check-ir-summary-self-test` | each own check against planted faults |

Every stage restarts only when the content of its inputs changed. The `build/` folder holds every product and is never committed. `signoff` judges every level; the own checks cover what it does not measure.

## Open items

The items that fail or have not run stand in `signoff/pending` and in the table above (build 5, `runs/bfp_top_build_5.rst`; release build, `runs/release_1.rst`).

- The release build's top: `make signoff` from the clean checkout of 05ebaa3 built both levels to GDS and signed off the lane; the top's sign-off run, the own checks, the hand-off views and the `--release` run at the top were ended by the session's stop. It goes on from its content stamps in the same checkout. Until its top run reads SIGNOFF PASS the design is not signed off.
- Flat timing counted the top's port budgets from the register nearest the mean clock arrival of the flat netlist, which on build 5 lay inside the SE lane copy, 10.4 ps earlier than the top's own choice, and read -0.08 ps of hold at SS in `scan` on `row_data[1]` where top sign-off reads +10.3 ps. The check now takes the top's own reference registers from a session of the top alone (`scripts/flat_reference.tcl`), one corner at a time, and passes on build 5 with a worst hold of +0.6 ps (FF `scan`). Its single-corner choice of register can differ from top sign-off's multi-corner one (+2.1 ps on the same path there). The release build's checkout (05ebaa3) still has the old check.
- Electrical at the top closed on build 5 (13 of 13 items, top sign-off run 6): the slew ECO's buffers are now `BUFx2` and `BUFx16f` (3d17867), where build 4's session, without the flow's cells not to use, had made 21 of 26 of them `HB1xp67` hold cells (11 slew pins and one capacitance pin over in top sign-off run 5). Its `repair_design` still runs without estimated parasitics (`EST-0027`) and sizes on pin loads.
- The slew ECO's detailed route works over the whole die (79 minutes at 6 threads in build 5, 58 at 8 in build 4). The router also finds no access point at some scan enable pins of the routed top that no edit touched (DRT-1231), and the stage reroutes every scan enable net for that reason.
- Hold at the west input ports is thin: +2.1 ps (FF `scan`, `row_data[261]`) is the top's worst hold in top sign-off run 6, and `pll_bandwidth[1]` holds by 12.1 ps at FF in the PLL interface check.
- The top's Liberty model in the hand-off has no arcs on the ports of the core clock domain, since `core_clk` starts at the PLL inside the block (the chip integration note, section "Estimates and approximations", says how the chip times that interface instead).
- The top's clock tree is still the tree builder's: every clock gate hangs off the root and gated branches are balanced by delay buffers ahead of the gates, so paths between groups get 3.4 ps of common-path credit at SS. A trunk shared by gated and ungated groups was not built.
- Most of the remaining hold buffers (2,835 of 4,149 in build 2; 4,167 in all in builds 3 to 5) sit on input-port paths into the first station (2,068) and the west beat registers (767), whose budgets count from a register's clock arrival with no common-path credit.
- Six mutant survivors on the grant's and the result's rotation move only the cycle of verdict beats; the specification sets no latency or wait bound that a run could check (`tb/README.rst`).
- Icarus cannot read the RTL's H3 table package, so the four-state reset simulation runs on the synthesized netlists.
- Sign-off's IR run loads each SRAM and the PLL with their Liberty power plus the specification's figure, so the drops lean high.
- The `scan_mode` comment in `rtl/bfp_lane.sv` was corrected in 64afffe. Builds 3 to 5 were made from the RTL before it (a comment only); the release build is made from the RTL after it, and its lane netlist, LEF and Liberty views came out byte for byte the same as build 4's.
- Build 5 is a preview made outside `make` (its wire ECO and final stage at 6 threads, not the flow's 8), so none of its figures stands for the release build.
