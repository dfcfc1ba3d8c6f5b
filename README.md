# Ditchling-BFP

Ditchling-BFP is the partitioned-hash Bloom filter prober of a storage scan offload chip. It takes up to two rows a cycle from the scan decoders on a 288-bit valid/ready stream, probes each row's 64-bit keys against up to `FILTER_SLOTS` pushed Bloom filters, and returns one keep bit a row, in row order, to the selection-vector writer. Four hardened probe lanes (`bfp_lane`), each holding a full replica of the filters in eight 256x64 SRAMs, do the probing. The top (`bfp_top`) deals the rows, reorders the verdicts, keeps the statistics that reorder and disable filters, carries the fabric's 544-bit bus through two stations, and holds the PLL that makes the 1.125 GHz core clock. The target is ASAP7 with OpenROAD-flow-scripts.

![Routed top level: four lanes around the spine, PLL at the south end (build 3)](runs/bfp_top_build_3.png)

`make signoff` has built both levels from a clean checkout to GDS (commit 7e90bd5, clean build 1, `runs/signoff_clean_1.rst`). The top was then rebuilt from its synthesis with the changes of issue 10 (build 2, flow files of 94861be, `runs/bfp_top_clock_1.rst`, `runs/bfp_top_hold_1.rst`), and from its clock tree with the scan order fix and the shared timing ECO (build 3, 2437a3a, `runs/bfp_top_build_3.rst`). The lane signs off: SIGNOFF PASS (lane sign-off run 7). The top does not yet: top sign-off run 4 on build 3 is SIGNOFF FAIL on one group, electrical (four pins over the 320 ps slew limit at SS, worst 355.1 ps); the other 28 groups pass, setup +5.8 ps and hold +1.9 ps among them. The rest of what is open is listed below and in `signoff/pending`.

The RTL is frozen from commit 9584e7b on (the RTL last changed in 3780338). From here an RTL change needs a reason from a report, a review or a failing test. Since the freeze the RTL changed once, in e5f39cd: every assertion holds from the first reset on, since from a random start the checks fired on the state before the reset reached their blocks (reason: the top's gate-level simulation, 0 of 24 in top sign-off run 1; record `runs/rtl_random_start.rst`). No design logic changed.

## Targets and measured results

Each figure names the commit it was measured at and the run that made it. Run records are in `runs/`; "not run" means no figure exists yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained throughput (`bench_rows_per_cycle`) | at least 2.0 rows a cycle | 2.0 | 8d7c070, top sign-off run 1 (`runs/bfp_top_signoff_1.rst`); lane sign-off run 2 |
| selectivity loop, every lane | at most 14 cycles | 13 with the result queue full, 11 with every context on one bank, 12 with every context on one bank as the window ends | 7e90bd5, clean build 1, `make check-loop` |
| size | about 104,000 cells | 101,929 logic cells (110,131 with buffers and ties) at `FILTER_SLOTS` = 7 | a56c8e1, flow synthesis, `runs/filter_slots.rst` |
| lane cells | 44,000 at most (locked) | 22,958 after synthesis (sign-off's count); 31,453 standard cells routed | 7e90bd5, clean build 1, lane sign-off run 5 (`runs/bfp_lane_signoff_4.rst`) |
| top cells | 32,000 at most (locked) | 18,629 logic, 20,235 in all after synthesis; build 3: 37,190 instances routed, 4,167 hold buffers (3,840 at the clock tree, 327 at global route), against 41,351 and 9,142 in clean build 1 | a796e24, `runs/bfp_top_place_1.rst`; build 3 (`runs/bfp_top_build_3.rst`) |
| lane starting utilization | 52% | 52% (the plan sizes the core for it) | 7e90bd5, clean build 1, lane plan (`runs/bfp_lane_signoff_4.rst`) |
| lane outline | from 52% | 100.386 x 170.370 um die (17,102.8 um2), core 100.386 x 169.290 um | 7e90bd5, clean build 1 (`runs/bfp_lane_signoff_4.rst`) |
| die outline and aspect | 1.3 to 1.4 | 290.898 x 378.810 um, 110,195 um2, aspect 1.302 | 7e90bd5, clean build 1 (`runs/signoff_clean_1.rst`) |
| plain channel between lanes | at most 12 um | 11.838 um | 7e90bd5, clean build 1, top plan |
| lane port registers beside their lane | 30 um at most from the lane pin | met by all four copies; build 2: largest 25.7, 26.3, 18.9 and 18.1 um (NW, NE, SW, SE), means 5.9 to 6.6 um; 63 to 175 um in clean build 1 | build 2 and build 3, `make report-lane-ports` on the routed database; `make check-top-floorplan` passes (build 2) |
| placed setup WNS at SS | at least -44 ps | top +63.6 ps, lane +25.2 ps, TNS 0 at both | 4479daf and 33a54b3, flow reports, `runs/bfp_top_route_1.rst` |
| routed setup and hold, flow's final report | no negative slack | lane setup +15.51 ps, hold +4.44 ps at FF (ECO reading); top setup +5.77 ps, hold +7.30 ps at FF | 2437a3a, lane final stage; build 3, final stage (`runs/bfp_top_build_3.rst`) |
| lane setup and hold, SS and FF, `func` and `scan`, extracted | no negative slack | setup +15.5 ps at SS; hold +4.7 ps at FF (an input port path; configuration queue to SRAM +12.1 ps) | 2437a3a, lane sign-off run 7 (`runs/bfp_top_build_3.rst`) |
| top setup and hold, views of the lanes | no negative slack | setup +5.8 ps at SS, hold +1.9 ps (slack passes, 30 of 30 items) | build 3, top sign-off run 4 (`runs/bfp_top_build_3.rst`) |
| flat timing across both levels, SS and FF, `func` and `scan` | clean in both orientations | hold clean: worst +4.3 ps (SS `scan`), +4.7 ps inside the lane copies at FF (build 2: -1.9 ps); setup -4.6 ps at SS in `func` on one path, `scan_in[4]` over a long top wire into the NE lane (MY) copy's first chain flop (a miss); R0 copies worst setup +78.1 ps at their pins | build 3, `make check-flat` (`runs/bfp_top_build_3.rst`) |
| forwarded clock `core_clk_out` | edge leaves the pin within 30 ps of the mean register arrival | -16.2 ps at SS, +15.6 ps at FF (pin buffer in RVT, chosen by the ECO); build 2 read -36.4 ps at SS | build 3, `make check-flat` (`runs/bfp_top_build_3.rst`) |
| routing and DRC | clean | lane and top: routing pass, 0 router violations; DRC pass at both (lane on 40 of 198 windows, top on 228 of 1,140; markers of rules that stock blocks break too are not judged) | lane sign-off run 7; build 3, top sign-off run 4 |
| LVS | clean | lane pass; top pass (traced metal to cell pins; the kit has no LVS deck) | lane sign-off run 7; build 3, top sign-off run 4 |
| lane clock | slew 60 ps at TT, port skew 44.4 ps | slew 30.6 ps; port skew 34.7 ps at SS, 0 of 986 port registers over | 7e90bd5 build, lane sign-off run 5 |
| top clocks | as locked | all 22 items pass | build 3, top sign-off run 4 |
| SLVT share | at most 35% of cells | lane 10.9% of cells (8.7% of area), top 5.45% (4.36%), final netlists | lane of 2437a3a and build 3, `make check-vt-lane`, `make check-vt-top` |
| scan shift, every chain (DR-5) | every chain shifts | lane: 4 chains, 4,529 flops, pass; top: 22 chains, 23,072 flops, pass | lane of 2437a3a and build 3, `make check-scan-lane`, `make check-scan-top` |
| four-state reset simulation | no unknown control output after reset | pass on the synthesized netlists | build 2, `make check-reset` |
| gate-level simulation | bench passes on the netlists | lane 24 of 24; top 24 of 24 | lane sign-off run 7; build 3, top sign-off run 4 |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | 436523c, `signoff run --only ... --record` |
| mutants, lane | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | 353c46b, lane sign-off run 6 |
| coverage | 90% of lines and branches | top 765 of 765 lines, 254 of 254 branches; lane 328 of 328 and 97 of 97 | 9584e7b, `make ci`; sign-off runs pass |
| static IR | 1.0% lane, 1.5% top, 1% at the PLL pins | lane passes; top passes; PLL pins 0.27% VDD, 0.76% VSS | lane sign-off run 7, build 3, top sign-off run 4, `make check-pll-ir` |
| power on the workload | (SRAMs at 2.5 mW each) | lane 51.78 mW; top 236.47 mW, each lane counted at its own run's figure | lane sign-off run 7, build 3, top sign-off run 4 |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS; top SIGNOFF FAIL (failed: electrical) | lane sign-off run 7; build 3, top sign-off run 4 (`runs/bfp_top_build_3.rst`) |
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

The items that fail or have not run stand in `signoff/pending` and in the table above (build 3, `runs/bfp_top_build_3.rst`).

- Four pins over the 320 ps slew limit at SS in top sign-off run 4 (electrical), worst 355.1 ps at `place11466/A`: far ends of long two-pin wires between repair buffers. The ECO took their drivers to SLVT; its own slew report after the swaps had no full timing update and missed them. Upsizing alone leaves little margin (BUFx12f SLVT would read 312.5 ps); each wire needs a buffer at its middle with incremental routing, which the ECO does not do yet.
- Flat timing: setup -4.6 ps at SS in `func` on `scan_in[4]` into the NE lane copy's first chain flop, over a long top wire (308 ps for the wire and the lane's first hold buffer); top sign-off reads this path as met through the lane's view. The same buffer-and-reroute ECO would serve it.
- The top's clock tree is still the tree builder's: every clock gate hangs off the root and gated branches are balanced by delay buffers ahead of the gates, so paths between groups get 3.4 ps of common-path credit at SS. A trunk shared by gated and ungated groups was not built.
- Most of the remaining hold buffers (2,835 of 4,149 in build 2; 4,167 in all in build 3) sit on input-port paths into the first station (2,068) and the west beat registers (767), whose budgets count from a register's clock arrival with no common-path credit.
- Six mutant survivors on the grant's and the result's rotation move only the cycle of verdict beats; the specification sets no latency or wait bound that a run could check (`tb/README.rst`).
- Icarus cannot read the RTL's H3 table package, so the four-state reset simulation runs on the synthesized netlists.
- A comment in `rtl/bfp_lane.sv` says `scan_mode` reaches the lane's flops once the chains are stitched; it does not, and the lane's configuration lists it as an unread input. The correction is held back because any change to the RTL files restarts both levels from synthesis, which this build did not have time for.
- `make signoff` has not been run end to end from a clean checkout since clean build 1; builds 2 and 3 were built incrementally from it, and the lane was rerun from its final stage only.
