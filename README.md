# Ditchling-BFP

Ditchling-BFP is the partitioned-hash Bloom filter prober of a storage scan offload chip. It takes up to two rows a cycle from the scan decoders on a 288-bit valid/ready stream, probes each row's 64-bit keys against up to `FILTER_SLOTS` pushed Bloom filters, and returns one keep bit a row, in row order, to the selection-vector writer. Four hardened probe lanes (`bfp_lane`), each holding a full replica of the filters in eight 256x64 SRAMs, do the probing. The top (`bfp_top`) deals the rows, reorders the verdicts, keeps the statistics that reorder and disable filters, carries the fabric's 544-bit bus through two stations, and holds the PLL that makes the 1.125 GHz core clock. The target is ASAP7 with OpenROAD-flow-scripts.

![Routed top level: four lanes around the spine, PLL at the south end (build 2)](runs/bfp_top_build_2.png)

`make signoff` has built both levels from a clean checkout to GDS (commit 7e90bd5, clean build 1, `runs/signoff_clean_1.rst`). The top was then rebuilt from its synthesis with the changes of issue 10 (build 2, flow files of 94861be, `runs/bfp_top_clock_1.rst`, `runs/bfp_top_hold_1.rst`): lane abstracts that obstruct the whole outline, placement regions for the lane port registers, scan chains restitched along the built clock tree, hold margins by class and a scripted timing ECO. The lane signs off: SIGNOFF PASS (lane sign-off run 6). The top does not yet: top sign-off run 3 on build 2 is SIGNOFF FAIL. Setup (+12.5 ps), hold (+3.3 ps), macros, LVS, DRC and 21 more groups pass there; structure and constrained fail on 16 `scan_out` port buffers that build 2's chain restitching left undriven (fixed in 41265a9 for the next build), and electrical on seven pins over the slew limit at SS. The rest of what is open is listed below and in `signoff/pending`.

The RTL is frozen from commit 9584e7b on (the RTL last changed in 3780338). From here an RTL change needs a reason from a report, a review or a failing test. Since the freeze the RTL changed once, in e5f39cd: every assertion holds from the first reset on, since from a random start the checks fired on the state before the reset reached their blocks (reason: the top's gate-level simulation, 0 of 24 in top sign-off run 1; record `runs/rtl_random_start.rst`). No design logic changed.

## Targets and measured results

Each figure names the commit it was measured at and the run that made it. Run records are in `runs/`; "not run" means no figure exists yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained throughput (`bench_rows_per_cycle`) | at least 2.0 rows a cycle | 2.0 | 8d7c070, top sign-off run 1 (`runs/bfp_top_signoff_1.rst`); lane sign-off run 2 |
| selectivity loop, every lane | at most 14 cycles | 13 with the result queue full, 11 with every context on one bank, 12 with every context on one bank as the window ends | 7e90bd5, clean build 1, `make check-loop` |
| size | about 104,000 cells | 101,929 logic cells (110,131 with buffers and ties) at `FILTER_SLOTS` = 7 | a56c8e1, flow synthesis, `runs/filter_slots.rst` |
| lane cells | 44,000 at most (locked) | 22,958 after synthesis (sign-off's count); 31,453 standard cells routed | 7e90bd5, clean build 1, lane sign-off run 5 (`runs/bfp_lane_signoff_4.rst`) |
| top cells | 32,000 at most (locked) | 18,629 logic, 20,235 in all after synthesis; build 2: 37,146 instances routed, 4,149 hold buffers (3,840 at the clock tree, 309 at global route), against 41,351 and 9,142 in clean build 1 | a796e24, `runs/bfp_top_place_1.rst`; build 2 (`runs/bfp_top_hold_1.rst`) |
| lane starting utilization | 52% | 52% (the plan sizes the core for it) | 7e90bd5, clean build 1, lane plan (`runs/bfp_lane_signoff_4.rst`) |
| lane outline | from 52% | 100.386 x 170.370 um die (17,102.8 um2), core 100.386 x 169.290 um | 7e90bd5, clean build 1 (`runs/bfp_lane_signoff_4.rst`) |
| die outline and aspect | 1.3 to 1.4 | 290.898 x 378.810 um, 110,195 um2, aspect 1.302 | 7e90bd5, clean build 1 (`runs/signoff_clean_1.rst`) |
| plain channel between lanes | at most 12 um | 11.838 um | 7e90bd5, clean build 1, top plan |
| lane port registers beside their lane | 30 um at most from the lane pin | largest 25.7, 26.3, 18.9 and 18.1 um (NW, NE, SW, SE), means 5.9 to 6.6 um; 63 to 175 um in clean build 1 | build 2, `make report-lane-ports` on the placed and routed databases; `make check-top-floorplan` passes |
| placed setup WNS at SS | at least -44 ps | top +63.6 ps, lane +25.2 ps, TNS 0 at both | 4479daf and 33a54b3, flow reports, `runs/bfp_top_route_1.rst` |
| routed setup and hold, flow's final report | no negative slack | lane setup +15.51 ps, hold +2.97 ps; top setup +12.48 ps (+0.33 ps before the ECO), hold +7.25 ps at FF | 7e90bd5, clean build 1 (`runs/bfp_lane_signoff_4.rst`); build 2, final stage (`runs/bfp_top_clock_1.rst`) |
| lane setup and hold, SS and FF, `func` and `scan`, extracted | no negative slack | setup +15.5 ps at SS; hold +4.7 ps at FF | 7e90bd5 build, lane sign-off runs 5 and 6 (`runs/bfp_lane_signoff_4.rst`, `runs/bfp_top_clock_1.rst`) |
| top setup and hold, views of the lanes | no negative slack | setup +12.5 ps at SS, hold +3.3 ps at FF (slack passes, 30 of 30 items) | build 2, top sign-off run 3 (`runs/bfp_top_clock_1.rst`) |
| flat timing across both levels, SS and FF, `func` and `scan` | clean in both orientations | top-level paths clean: setup +2.2 ps (SS `func`, `scan_in[4]` into the NE lane), hold +11.4 ps at SS; hold -1.9 ps at FF in both modes on 8 paths inside the NE and SE lanes (configuration queue to SRAM write data); at the lane pins, worst setup +2.2 ps (MY) and +73.6 ps (R0), worst hold +13.2 ps (MY) and +14.8 ps (R0) | build 2, `make check-flat` (`runs/bfp_top_clock_1.rst`) |
| forwarded clock `core_clk_out` | edge leaves the pin within 30 ps of the mean register arrival | -36.4 ps at SS, +6.5 ps at FF (a miss at SS); with the pin buffer in RVT, as the ECO of 7e86bc0 chooses, -21.0 and +10.9 ps on a copy of the same database | build 2, `make report-clock-groups` (`runs/bfp_top_clock_1.rst`) |
| routing and DRC | clean | lane and top: routing pass, 0 router violations; DRC pass at both (lane on 40 of 198 windows, top on 228 of 1,140; markers of rules that stock blocks break too are not judged) | 7e90bd5 build, lane sign-off runs 5 and 6; build 2, top sign-off run 3 |
| LVS | clean | lane pass; top pass (traced metal to cell pins; the kit has no LVS deck) | lane sign-off run 6; build 2, top sign-off run 3 |
| lane clock | slew 60 ps at TT, port skew 44.4 ps | slew 30.6 ps; port skew 34.7 ps at SS, 0 of 986 port registers over | 7e90bd5 build, lane sign-off run 5 |
| top clocks | as locked | all 22 items pass | build 2, top sign-off run 3 |
| SLVT share | at most 35% of cells | lane 10.9% of cells (8.7% of area), top 5.5% (4.4%), final netlists | build 2, `make check-vt-lane`, `make check-vt-top` |
| scan shift, every chain (DR-5) | every chain shifts | lane: 4 chains, 4,529 flops, pass; top: 6 of 22 chains shift, chains 0 to 15 broken at their `scan_out` port buffers, which build 2's restitching left undriven (fixed in 41265a9, not rebuilt yet) | build 2, `make check-scan-lane`, `make check-scan-top` |
| four-state reset simulation | no unknown control output after reset | pass on the synthesized netlists | build 2, `make check-reset` |
| gate-level simulation | bench passes on the netlists | lane 24 of 24; top 24 of 24 | lane sign-off run 6; build 2, top sign-off run 3 |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | 436523c, `signoff run --only ... --record` |
| mutants, lane | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | 353c46b, lane sign-off run 6 |
| coverage | 90% of lines and branches | top 765 of 765 lines, 254 of 254 branches; lane 328 of 328 and 97 of 97 | 9584e7b, `make ci`; sign-off runs pass |
| static IR | 1.0% lane, 1.5% top, 1% at the PLL pins | lane 0.55% VDD, 0.58% VSS; top passes; PLL pins 0.27% VDD, 0.76% VSS | lane sign-off run 6, build 2, top sign-off run 3, `make check-pll-ir` |
| power on the workload | (SRAMs at 2.5 mW each) | lane 51.78 mW; top 236.4 mW, each lane counted at its own run's 51.78 mW | lane sign-off run 6, build 2, top sign-off run 3 |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS; top SIGNOFF FAIL (failed: structure, constrained, electrical) | lane sign-off run 6; build 2, top sign-off run 3 (`runs/bfp_top_clock_1.rst`) |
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

It runs the model's unit tests and the case regeneration check, the PLL view check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, synthesis, floorplan and placement of `bfp_lane` with its constraint, macro and supply checks and the floorplan and scan target check, and `signoff run --early` on the placed lane and on the top's netlist. `.ci/run` installs pytest and calls it.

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
| `make check-flat`, `check-pll-ir` | flat timing across both levels at SS and FF in both modes, and the drop at the PLL's supply pins |
| `make lane-check-floorplan`, `check-top-floorplan` | the floorplan rules of each level |
| `make report-lane-ports` | distance from each lane copy's port registers to their lane pins |
| `make report-clock-groups` | the routed top's clock groups at SS and FF, worst cross-group paths with their common-path credit, the forwarded clock at buffer and pin, and the hold buffers by cause |
| `python3 scripts/hold_gap.py` | hold at FF from the clock tree estimate to the extracted parasitics, by kind of endpoint |
| `make check-self-tests`, `check-flat-self-test`, `check-pll-ir-self-test`, `check-top-floorplan-self-test` | each own check against planted faults |

Every stage restarts only when the content of its inputs changed. The `build/` folder holds every product and is never committed. `signoff` judges every level; the own checks cover what it does not measure.

## Open items

The items that fail or have not run stand in `signoff/pending` and in the table above (build 2, `runs/bfp_top_clock_1.rst`).

- Build 2's restitching of the top's scan chains also took the `scan_out` port buffers of chains 0 to 15, which carry the lanes' own chains, off their nets. Top sign-off run 3 fails structure (16 undriven port buffer inputs) and constrained (`scan_out[0]` to `[15]` unconstrained), and `make check-scan-top` finds those 16 chains broken. The script is fixed (41265a9); the top has not been rebuilt with it in this record.
- Seven pins over the 320 ps slew limit at SS in top sign-off run 3 (electrical), worst 347.4 ps at `place11520/A`. The ECO of 7e86bc0 takes their drivers to a faster Vt and cleared all seven on a copy of build 2; not yet in a signed-off build.
- `core_clk_out` leaves the pin 36.4 ps before the mean register arrival at SS (+6.5 ps at FF) in build 2. The same ECO picks the RVT pin buffer, which read -21.0 and +10.9 ps on a copy.
- Flat timing: hold -1.9 ps at FF on 8 paths inside the NE and SE lane copies, from the configuration queue to the SRAMs' write data. The lane alone has +4.7 ps there; the lane keeps no margin for the flat reading, which needs a lane rebuild.
- The top's clock tree is still the tree builder's: every clock gate hangs off the root and gated branches are balanced by delay buffers ahead of the gates, so paths between groups get 3.4 ps of common-path credit at SS. A trunk shared by gated and ungated groups was not built.
- Most of the remaining hold buffers (2,835 of 4,149) sit on input-port paths into the first station (2,068) and the west beat registers (767), whose budgets count from a register's clock arrival with no common-path credit.
- Six mutant survivors on the grant's and the result's rotation move only the cycle of verdict beats; the specification sets no latency or wait bound that a run could check (`tb/README.rst`).
- The lane's own ECO (`flow/bfp_lane/eco.tcl`) has the unit errors that the top's ECO fixed (slack properties converted twice, candidates only from failing paths) and reads the SPEF once; it swapped nothing on the lane of clean build 1, whose sign-off passes.
- Icarus cannot read the RTL's H3 table package, so the four-state reset simulation runs on the synthesized netlists.
- A comment in `rtl/bfp_lane.sv` says `scan_mode` reaches the lane's flops once the chains are stitched; it does not, and the lane's configuration lists it as an unread input.
- `make signoff` has not been run end to end from a clean checkout since clean build 1; build 2 was built incrementally from it, and the lane was not rebuilt.
