# Ditchling-BFP

Ditchling-BFP is the partitioned-hash Bloom filter prober of a storage scan offload chip. It takes up to two rows a cycle from the scan decoders on a 288-bit valid/ready stream, probes each row's 64-bit keys against up to `FILTER_SLOTS` pushed Bloom filters, and returns one keep bit a row, in row order, to the selection-vector writer. Four hardened probe lanes (`bfp_lane`), each holding a full replica of the filters in eight 256x64 SRAMs, do the probing. The top (`bfp_top`) deals the rows, reorders the verdicts, keeps the statistics that reorder and disable filters, carries the fabric's 544-bit bus through two stations, and holds the PLL that makes the 1.125 GHz core clock. The target is ASAP7 with OpenROAD-flow-scripts.

<img src="runs/release_1.png" width="360" alt="The subsystem from its merged GDS: four lanes with their own layout around the spine, PLL at the south end (release 1.0, make handoff-image)">

*The subsystem from its merged GDS (release 1.0, `make handoff-image`): four lanes with their own layout around the spine, the PLL at the south end.*

Release 1.0 is signed off at both levels: `make signoff` at commit d76b273 gave SIGNOFF PASS for `bfp_lane` (lane sign-off run 11) and `bfp_top` (top sign-off run 8), every own check passed, and `signoff run --release` passed at both levels (section "Release", `runs/release_1.rst`). What stays open is listed at the end and in the run records.

The RTL is frozen from commit 9584e7b on (the RTL last changed in 3780338). From here an RTL change needs a reason from a report, a review or a failing test. Since the freeze the RTL changed twice: in e5f39cd every assertion holds from the first reset on, since from a random start the checks fired on the state before the reset reached their blocks (reason: the top's gate-level simulation, 0 of 24 in top sign-off run 1; record `runs/rtl_random_start.rst`), and in 64afffe a wrong comment on `scan_mode` in `rtl/bfp_lane.sv` was corrected. No design logic changed.

## Release

| | |
|---|---|
| version | 1.0 |
| commit | d76b273 |
| build | `make signoff` from a clean checkout with an empty build folder, in three passes over one folder (05ebaa3, a9c67b7, d76b273; a session stop ended the first, and no stage's input changed after 05ebaa3, so no stage ran again) |
| `bfp_lane` | lane sign-off run 11: SIGNOFF PASS, 29 groups, lock compared; setup +15.5 ps, hold +4.7 ps, 51.78 mW. `signoff run --release -j 4`: SIGNOFF PASS, 29 groups, report marked release |
| `bfp_top` | top sign-off run 8: SIGNOFF PASS, 30 groups, lock compared; setup +11.5 ps, hold +2.1 ps, 236.46 mW. `signoff run --release -j 6`: SIGNOFF PASS, 30 groups, report marked release |
| own checks | all pass: flat timing, scan (lane and top), reset, SLVT (lane and top), selectivity loop with the grant order check, both floorplans, PLL keep-out, PLL IR, PLL interface, IR sum |
| hand-off | `make handoff`, `build/handoff` with its `MANIFEST` |

Open in the release, none of which fails a check: the top's clock tree is the tree builder's, without a trunk shared by gated and ungated groups; most of the 4,167 hold buffers sit on input-port paths; hold at the west input ports is thin (+2.1 ps); `retire_above[14]` is a mutant survivor that no check catches, since the result order is free (see "Open items").

## Work toward release 1.1

Release 1.1 redesigns the top's clock trees on the same RTL, outline, constraints and targets, to recover hold buffers and clock power. It is not released yet. Its first clean-checkout build (`make signoff SIGNOFF_ARGS=--record` from a clone of 66d4bc3 with an empty build folder, one pass, 2 h 39 min against release 1.0's 6 h 18 min) signed off the lane and failed in three places: the top's sign-off on one pin's slew (331.6 ps against 320, made by the wire ECO's own routing), flat timing on a fault of the check itself, and the hand-off's manifest on a reference register that sign-off chose differently (`runs/release_1_1_build_1.rst`). Each is changed in the flow. On the first build's own databases the corrected flat timing check passes (setup +21.8 ps, hold +6.2 ps at FF in both modes) and the hand-off manifest passes with its 27 files; on a copy of the build, the wire ECO in rounds repaired the slew pin's net in its second round and one more net in its third, and the top's sign-off run on the result gives SIGNOFF PASS, 28 groups (lock not compared; setup +21.5 ps, hold +6.3 ps, 235.85 mW); its hand-off manifest passes too; that copy is no release build (`runs/release_1_1_build_1.rst`, "Checks of the changes"). The release build is the next step.

The flow now holds these changes, each judged on a build and recorded in `runs/`:

- a core clock trunk up the spine with equal branches to the four lane clock pins, a delay line that carries the top's registers to the lanes' own insertion delay, and a branch from the line to each clock gate, placed beside its registers, with no delay buffer ahead of a gate (`flow/bfp_top/clock_trunk.tcl`, `flow/bfp_top/clock_balance.tcl`, record `runs/bfp_top_trees_1.rst`);
- a fabric clock trunk down the spine to station 2, with station 1 clocked 70 ps before it inside the port-register window and the fabric reset synchronizer at the fabric mean as the bus budgets' reference (same record);
- hold repair in mode `scan` after the clock tree (`flow/bfp_top/scan_hold.tcl`);
- registers more than 30 um from their leaf clock buffer moved to a nearer leaf buffer of their group, and 15 ps more hold margin on the west row captures in the global route stage, the final ECO's hold margin at 6 ps (`runs/bfp_top_trees_2.rst`, which also reads where the clock tree stage's estimate and the routed tree part);
- the wire ECO in rounds, each later round extracting the routed result again (`runs/release_1_1_build_1.rst`);
- the lane's H3 parity trees mapped to XOR cells before ABC, which lets the `rtl` check prove the 404 lane points that release 1.0 left to random runs (record `runs/rtl_proof_points.rst`), and a delay buffer on any lane port register that the lane's tree leaves more than 30 ps ahead of the mean;
- detailed routing at 14 threads, the top's sign-off at 12, and a log of each stage's time in `build/build_times.tsv`, which `make signoff` prints as a table at its end (`scripts/build_times.py`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` at a release build.

Figures of the first release 1.1 build against release 1.0. The hold buffers, trees and credit are from `make report-clock-groups` (release 1.0: on its release build, or on its design rebuilt at 98a10b7 where a line says "clock tree stage"); sign-off and flat figures from the runs named.

| figure | release 1.0 | release 1.1, first build (66d4bc3) |
|---|---|---|
| top hold buffers (goal at most 2,000) | 4,167: 3,840 at the clock tree, 327 at global route | 3,099: 1,878 at the clock tree, 1,221 at global route; none later |
| of them by endpoint kind | bus inputs 2,068, west inputs 785, scan shift 758, other 556 | bus inputs 857, west inputs 1,123, scan shift 930, functional 182, other inputs 7 |
| of them by the largest part of the requirement (SS) | derate 3,294, library check 730, skew 142 | derate 2,175, library check 916, skew 7 |
| common-path credit, gated against ungated groups, SS / FF | 3.4 ps at SS, every pair of groups | 24.5 / 15.3 ps (split at `bfp_line_4/Y`); lane pins 12.0 / 7.9 ps |
| core insertion mean, SS / FF | 471.1 / 286.5 ps; clock tree stage 465.9 / 283.8 ps | 411.4 / 254.6 ps; clock tree stage 395.3 / 242.4 ps |
| core skew over the top's registers, SS / FF | not read at the final stage; clock tree stage 29.2 / 21.1 ps | 57.9 / 41.2 ps (groups 394.3 to 442.8 ps at SS); clock tree stage 32.9 / 25.3 ps |
| core levels to registers | 13 to 17 (clock tree stage) | 11 to 13 |
| fabric insertion mean and skew, SS / FF | clock tree stage: 263.5 / 171.0 ps, skew 19.4 / 17.7 ps, stations balanced | 269.0 / 165.2 ps, skew 59.6 / 48.3 ps (station 1 led by design); clock tree stage 279.8 / 172.3 ps |
| clock tree power, own TT estimate at the clock tree stage | 6.76 mW | 6.27 mW |
| hold buffer power, same estimate | 0.60 mW | 0.37 mW |
| clock trees and hold buffers with sign-off's activity (final) | not read | 4.73 mW and 1.21 mW |
| top power (each lane at its own run's figure) | 236.46 mW (lanes 51.78 mW) | 235.86 mW (lanes 51.80 mW), of which sign-off's clock power 4.73 mW |
| worst top hold at FF, sign-off | +2.1 ps (`scan`, `row_data[261]`) | +6.2 ps (`func` and `scan`, `u_west_io.beat_data[217]` into `u_distributor.g_entry[2]`) |
| worst hold at the west ports at FF | +2.1 ps sign-off, +0.6 ps flat | func +16.9 ps (`row_data` into `u_west_io.beat_data[123]`, a session of our own with sign-off's FF parasitics); in `scan` that session cannot time the gated west registers (OpenSTA passes no edge through a gate whose enable is held), and sign-off's and flat timing's worst `scan` hold, +6.2 ps, lies on another path |
| worst hold at FF, flat timing | +0.6 ps (`scan`) | +6.2 ps in `func` and `scan` (with the check corrected, on this build's databases) |
| setup, top and lane sign-off | +11.5 ps, +15.5 ps | +21.8 ps, +27.6 ps |
| forwarded clock, edge minus A, SS / FF | -18.5 / +14.1 ps | -4.5 / -0.9 ps (flat timing; `make report-clock-groups` -4.5 / -0.8 ps) |
| `make signoff` from a clean checkout | 6 h 18 min | 2 h 39 min |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (27 groups, lock not compared); top SIGNOFF FAIL, 27 groups pass, `electrical` fails on one pin |

The trunk keeps its common-path credit after routing (24.5 ps at SS), the hold buffers fell by a quarter and the west input hold is no longer the top's worst, but the gated groups still drift apart from the clock tree stage's estimate once routed (group means 394.3 to 442.8 ps at SS), and the global route stage repairs against that drift: the goal of 2,000 hold buffers is missed, after three attempts: the first candidate (2,969 at its final stage, the best value), a 25 ps lead for the west group (judged at the clock tree stage and dropped) and this build (3,099). `runs/bfp_top_trees_1.rst` and `runs/bfp_top_trees_2.rst` give the causes, and the second also weighs a balance on global-route parasitics, not built.

## Targets and measured results

Each figure names the commit it was measured at and the run that made it. Run records are in `runs/`; "not run" means no figure exists yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained throughput (`bench_rows_per_cycle`) | at least 2.0 rows a cycle | 2.0 at both levels | d76b273, release 1.0: top sign-off run 8, lane sign-off run 11 |
| selectivity loop, every lane | at most 14 cycles | 13 with the result queue full, 11 with every context on one bank, 12 with every context on one bank as the window ends, 11 in the two grant order scenarios; the bank grant's rotating priority and the first grant under a new order hold in all five | d76b273, release 1.0, `make check-loop` |
| size | about 104,000 cells | 101,929 logic cells (110,131 with buffers and ties) at `FILTER_SLOTS` = 7 | a56c8e1, flow synthesis, `runs/filter_slots.rst` |
| lane cells | 44,000 at most (locked) | 22,958 after synthesis (sign-off's count); 28,631 standard cells in the final netlist as `make check-vt-lane` counts them | d76b273, release 1.0: lane sign-off run 11, `make check-vt-lane` |
| top cells | 32,000 at most (locked) | 20,235 after synthesis (sign-off's count); 37,215 standard cells placed (taps and buffers in, fill and decaps out), of which 4,167 hold buffers, against 41,351 and 9,142 in clean build 1 | d76b273, release 1.0: top sign-off run 8, `make check-top-floorplan`, `make report-clock-groups` |
| lane starting utilization | 52% | 51.9% (the plan sizes the core for it) | d76b273, release 1.0, `make lane-check-floorplan` |
| lane outline | from 52%; at most 17,110 um2 (locked goal) | 100.386 x 170.370 um die (17,103 um2), core 100.386 x 169.290 um | d76b273, release 1.0: lane sign-off run 11 (goals pass), `make lane-check-floorplan` |
| die outline and aspect | 1.3 to 1.4; at most 110,200 um2 (locked goal) | 290.898 x 378.810 um, 110,195 um2, aspect 1.302 | d76b273, release 1.0: top sign-off run 8 (goals pass), `make check-top-floorplan` |
| plain channel between lanes | at most 12 um | 11.838 um | d76b273, release 1.0, `make check-top-floorplan` |
| lane port registers beside their lane | 30 um at most from the lane pin | largest 25.7, 26.3, 18.9 and 18.1 um (NW, NE, SW, SE), means 6.1, 6.6, 6.3 and 5.9 um; 63 to 175 um in clean build 1 | d76b273, release 1.0, `make check-top-floorplan` on the final database |
| placed setup WNS at SS | at least -44 ps | top +63.6 ps, lane +25.2 ps, TNS 0 at both | 4479daf and 33a54b3, flow reports, `runs/bfp_top_route_1.rst` |
| routed setup and hold, flow's final report | no negative slack | lane setup +15.51 ps, hold +4.44 ps at FF (ECO reading); top setup +11.50 ps at SS, hold +6.56 ps at FF, its ECO found nothing to swap | release build, final stages of pass 1 (05ebaa3, `runs/release_1.rst`) |
| lane setup and hold, SS and FF, `func` and `scan`, extracted | no negative slack | setup +15.5 ps at SS; hold +4.7 ps at FF (an input port path; configuration queue to SRAM +12.1 ps) | d76b273, release 1.0: lane sign-off run 11 |
| top setup and hold, views of the lanes | no negative slack | setup +11.5 ps at SS, hold +2.1 ps at FF in `scan` (`row_data[261]`) | d76b273, release 1.0: top sign-off run 8 |
| flat timing across both levels, SS and FF, `func` and `scan` | clean in both orientations | pass: setup worst +10.9 ps (SS `func`); hold worst +0.6 ps (FF `scan`, `row_data[261]`), +4.8 ps (FF `func`), +7.9 ps (SS `scan`); lane copies at their pins at least 66.6 ps of setup (MY) and 12.1 ps of hold (R0) | d76b273, release 1.0, `make check-flat` |
| forwarded clock `core_clk_out` | edge leaves the pin within 30 ps of the mean register arrival | -18.5 ps at SS, +14.1 ps at FF (build 2 read -36.4 ps at SS) | d76b273, release 1.0, `make check-flat` |
| routing and DRC | clean | lane and top: routing pass, 0 router violations (the top's slew ECO routed to 0 as well); DRC pass at both (markers of rules that stock blocks break too are not judged) | d76b273, release 1.0: lane sign-off run 11, top sign-off run 8 |
| LVS | clean | lane pass; top pass (traced metal to cell pins; the kit has no LVS deck) | d76b273, release 1.0: lane sign-off run 11, top sign-off run 8 |
| lane clock | slew 60 ps at TT, port skew 44.4 ps | slew 30.6 ps; port skew 34.7 ps at SS, 0 of 986 port registers over | d76b273, release 1.0: lane sign-off run 11 |
| top clocks | as locked | all 22 items pass | d76b273, release 1.0: top sign-off run 8 |
| electrical (slew, capacitance, fanout) | as locked | pass at both levels (top 13 of 13 items) | d76b273, release 1.0: lane sign-off run 11, top sign-off run 8 |
| SLVT share | at most 35% of cells | lane 10.9% of cells (8.7% of area), top 5.43% (4.35%), final netlists | d76b273, release 1.0, `make check-vt-lane`, `make check-vt-top` |
| scan shift, every chain (DR-5) | every chain shifts | lane: 4 chains, 4,529 flops, pass; top: 22 chains through the lanes, 23,072 flops, pass | d76b273, release 1.0, `make check-scan-lane`, `make check-scan-top` |
| four-state reset simulation | no unknown control output after reset | pass on the synthesized netlists | d76b273, release 1.0, `make check-reset` |
| gate-level simulation | bench passes on the netlists | lane and top 24 of 24, with the bench's lock check | d76b273, release 1.0: lane sign-off run 11, top sign-off run 8 |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | d76b273, release 1.0: top sign-off run 8 |
| mutants, lane | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | d76b273, release 1.0: lane sign-off run 11 |
| coverage | 90% of lines and branches | top 801 of 801 lines, 272 of 272 branches; lane 348 of 348 and 107 of 107 | d76b273, release 1.0: top sign-off run 8, lane sign-off run 11 |
| static IR | 1.0% lane, 1.5% top, 1% at the PLL pins | lane 0.547% VDD, 0.580% VSS; top 1.094% VDD, 1.166% VSS with each lane loaded at its own sign-off power; PLL pins 0.266% VDD, 0.760% VSS | d76b273, release 1.0: lane sign-off run 11, top sign-off run 8, `make check-pll-ir` |
| static IR, both levels summed per rail | 2.5% | VDD 1.641% (lane 0.547% + top 1.094%), VSS 1.746% (0.580% + 1.166%) | d76b273, release 1.0, `make check-ir-summary` |
| PLL keep-out | 5 um cell halo, no top signal or clock wire over the PLL on M1 to M7 | nearest cell 5.022 um from the body; no signal wiring over it apart from 12 M5 pin accesses of its own nets; supply only as M8 and M9 straps and M7-to-M8 vias onto its own stripes | d76b273, release 1.0, `make check-pll-keepout` |
| PLL control window and `pll_*` ports, SS and FF, extracted | 150 ps setup and hold against `ref_clk`; 40% of the reference period outside | control pins: worst setup slack 3403.5 ps (SS), hold 3877.2 ps (FF); ports: worst setup slack 4385.7 ps (SS), hold 12.1 ps (FF, `pll_bandwidth[1]`); `lock` reaches one synchronizer first stage in each domain and nothing else | d76b273, release 1.0, `make check-pll-interface` with top sign-off run 8's parasitics |
| reset held until lock, lock loss | core reset until lock; a lock loss resets the core and drops `core_rst_n_out` | every rise of `core_rst_n_out` in every bench run checked against the lock: 58 rises in the twelve runs (34 in `resets`, 5 in `pll`, 5 in `resets_alone`), the earliest 20 core cycles after lock, against 16; three PLL drops in traffic in `pll`, each a core reset | d76b273, release 1.0: top sign-off run 8 (bench, gatesim) |
| CI time | toward 20 minutes | 1,119 s (18.7 min) in CI; 883 s (14.7 min) for `.ci/run` from an empty build folder and an empty `HOME` on an otherwise idle 15-core machine; 716 s (11.9 min) for `.ci/run` at 509c7fa from an empty build folder and `HOME`, with flow runs beside it at lower priority | CI of the landing of a9c67b7; `.ci/run` at 1adc96b and at 509c7fa |
| power on the workload | (SRAMs at 2.5 mW each) | lane 51.78 mW; top 236.46 mW, each lane counted at its own run's figure | d76b273, release 1.0: lane sign-off run 11, top sign-off run 8 |
| sign-off | SIGNOFF PASS at every level | lane and top SIGNOFF PASS, and PASS with `--release` at both | d76b273, release 1.0: lane sign-off run 11, top sign-off run 8, `--release` runs (`runs/release_1.rst`) |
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

It runs the model's unit tests and the case regeneration check, the PLL view check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, synthesis, floorplan and placement of `bfp_lane` with its constraint, macro and supply checks and the floorplan and scan target check, and `signoff run --early` on the placed lane and on the top's netlist. The parts run as five parallel make jobs, each at a fixed thread count, so that together they fit the CI machine's 15 cores: the lane flow at its own 8 threads, the function runs at 4 (top) and 3 (lane), and the early runs at 3 (lane) and 6 (top). Every part runs even when another fails, and the command fails if any part failed. The longest chain is the lane's placement, the top's netlist and the top's early run. From an empty build folder `.ci/run` took 1,192 s (19.9 min) at commit 15a2d96's `mk/ci.mk` on a 15-core machine that other flow runs loaded to a mean load average of 12.6, the CI run of the landing of a9c67b7 took 1,119 s (18.7 min), and `.ci/run` at 1adc96b took 883 s on the same machine with nothing else running; before the parallel parts a landing took 1,955 s. `.ci/run` installs pytest and calls it.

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
| `make report-clock-groups` | the routed top's clock groups at SS and FF, worst cross-group paths with their common-path credit, the forwarded clock at buffer and pin, the hold buffers by endpoint kind and cause, each clock's tree (sinks, insertion delay, skew, cells, wire, levels), where each core clock group leaves the ungated tree, the bus stations against their pins, and the power of the trees and hold buffers; `CLOCK_GROUPS_STAGE=cts` or `grt` reads the clock tree or global route database with estimated parasitics |
| `python3 scripts/hold_gap.py` | hold at FF from the clock tree estimate to the extracted parasitics, by kind of endpoint |
| `make check-pll-keepout`, `check-pll-interface` | the PLL's cell halo and the wiring over it on the routed top; the PLL control window against `ref_clk`, the `pll_*` port budgets and the `lock` synchronizers at SS and FF with the sign-off run's parasitics |
| `make check-ir-summary` | the lane's and the top's static drop summed per rail against 2.5% |
| `make handoff`, `handoff-views`, `handoff-image` | the hand-off views under `build/handoff` with their `MANIFEST` (`handoff-views` from an existing build, without the flow's stages), and the picture of the merged GDS |
| `make check-self-tests`, `check-flat-self-test`, `check-pll-ir-self-test`, `check-top-floorplan-self-test`, `check-pll-keepout-self-test`, `check-pll-interface-self-test`, `check-ir-summary-self-test` | each own check against planted faults |

Every stage restarts only when the content of its inputs changed. The `build/` folder holds every product and is never committed. `signoff` judges every level; the own checks cover what it does not measure.

## Open items

Nothing fails at release 1.0, and `signoff/pending` is empty. These are the known weaknesses, each with its figure and run, with those of the release 1.1 work.

- Release 1.0's top clock tree is the tree builder's: every clock gate hangs off the root and gated branches are balanced by delay buffers ahead of the gates, so paths between groups get 3.4 ps of common-path credit at SS. The flow now builds a shared trunk (section "Work toward release 1.1"), not yet in a release. Its credit holds after routing (24.5 ps at SS), its group balance does not: the gated groups' branches and subtrees route slower than the clock tree stage estimates them (the west group 49 ps from the line down against 12 for the ungated one, `runs/bfp_top_trees_2.rst`), and no single clock wire RC fits both the trunk and the builder's subtrees.
- The `rtl` check leaves 6 of 16,535 top points (`u_distributor.due_row[0]` to `[5]`) to its random runs: those bits load 0 at every load, which synthesis folds and the check's proof budget at the top does not show, and only an RTL change would remove them (`runs/rtl_proof_points.rst`). The 404 lane points of release 1.0 are proved with the lane's H3 mapping.
- Most of the 4,167 hold buffers sit on input-port paths into the first station and the west beat registers, whose budgets count from a register's clock arrival with no common-path credit (`runs/bfp_top_build_3.rst`; the count is unchanged in the release build, `make report-clock-groups`). The first release 1.1 build has 3,099 (bus inputs 857, west inputs 1,123, scan shift 930), against the job's goal of 2,000: missed after three attempts, best value 2,969 (section "Work toward release 1.1").
- Hold at the west input ports is thin in release 1.0: +2.1 ps at FF in `scan` on `row_data[261]` is the top's worst hold in top sign-off run 8, +0.6 ps on the same path in flat timing, and `pll_bandwidth[1]` holds by 12.1 ps at FF in the PLL interface check. On the first release 1.1 build the top's worst hold is +6.2 ps, on a path between the west beat registers and a distributor entry, and the PLL control ports hold by 12.4 ps at FF (`pll_trim[1]`, PLL interface check).
- Our own timing sessions in mode `scan` (the west-port reading above, `make report-clock-groups`) do not time registers behind a clock gate, since OpenSTA passes no edge through a gate whose enable the scan constraints hold at 1. Sign-off and flat timing time them.
- The lane's worst hold in sign-off is +1.5 ps at FF on the `scan_in[0]` input port path (release 1.0: +4.7 ps), after the lane's port-register fix and repair margins (`runs/rtl_proof_points.rst`).
- Flat timing takes the top's port-budget reference registers from a session of the top alone, one corner at a time, so its choice can differ from top sign-off's multi-corner one. That is why the same path reads +0.6 ps there and +2.1 ps in sign-off.
- Mutant survivors (`tb/README.rst`): the sign-off mutant runs leave 1 of 30 and 2 of 20 at the top and 4 and 3 at the lane. The selectivity loop bench's grant order check catches five of the six that move only the cycle of verdict beats, replayed by hand on copies of the RTL (one of them through the lane's own assertion). `retire_above[14]` is caught by no check, because the specification lets results leave a lane in any order. Four more change nothing at the top's ports, with the argument written for each.
- The slew ECO's `repair_design` runs without estimated parasitics (`EST-0027`) and sizes on pin loads. Its detailed route works over the whole die (34.8 minutes at 14 threads on the first release 1.1 build, three routes of which two stopped on DRT-1231 at scan input pins that no edit touched), and it reroutes every scan enable net in its first round because the router finds no access point at some scan enable pins that no edit touched (DRT-1231). It now runs in rounds, since its own routing can leave a net slower than its bound; the lanes' `scan_mode` inputs stay over its 280 ps bound in every round, since the constraints hold them constant and neither the repair nor sign-off acts on them.
- Where sign-off's own session chooses another register near the mean as a budget's reference than the hand-off's SDC names, the hand-off's worst slack in mode `func` at SS differs from sign-off's by the two registers' arrival difference (the lane, first release 1.1 build: hold 25.77 against 24.85 ps, registers 0.92 ps apart early). The manifest allows for that difference and lists the registers; why the two sessions choose differently was not read.
- The top's Liberty model in the hand-off has no arcs on the ports of the core clock domain, since `core_clk` starts at the PLL inside the block (*Chip integration*, section "Estimates and approximations", says how the chip times that interface instead).
- Icarus cannot read the RTL's H3 table package, so the four-state reset simulation runs on the synthesized netlists.
- The SRAMs have a typical view only, and sign-off's IR run loads each SRAM and the PLL with their Liberty power plus the specification's figure, so SS and FF timing through the SRAMs are estimates and the drops lean high.
- The release build ran in three passes over one build folder (`runs/release_1.rst`). The stages ran once, at 05ebaa3, and the later passes found their inputs unchanged by content.
