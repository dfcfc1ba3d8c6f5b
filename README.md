# Ditchling-BFP

Ditchling-BFP is the partitioned-hash Bloom filter prober of a storage scan offload chip. It takes up to two rows a cycle from the scan decoders on a 288-bit valid/ready stream, probes each row's 64-bit keys against up to `FILTER_SLOTS` pushed Bloom filters, and returns one keep bit a row, in row order, to the selection-vector writer. Four hardened probe lanes (`bfp_lane`), each holding a full replica of the filters in eight 256x64 SRAMs, do the probing. The top (`bfp_top`) deals the rows, reorders the verdicts, keeps the statistics that reorder and disable filters, carries the fabric's 544-bit bus through two stations, and holds the PLL that makes the 1.125 GHz core clock. The target is ASAP7 with OpenROAD-flow-scripts.

<img src="runs/release_1_1.png" width="360" alt="The subsystem from its merged GDS: four lanes with their own layout around the spine, PLL at the south end (release 1.1, make handoff-image)">

*The subsystem from its merged GDS (release 1.1, `make handoff-image` on the release build; generated, committed as `runs/release_1_1.png`): four lanes with their own layout around the spine, the PLL at the south end.*

Release 1.1 is signed off at both levels: `make signoff` from a clean checkout of commit 8049e98 with an empty build folder gave SIGNOFF PASS for `bfp_lane` and `bfp_top` in one pass of 3 h 11 min, every own check passed, and `signoff run --release` passed at both levels with the lock compared (section "Release", `runs/release_1_1.rst`). It redesigns the top's clock trees and hold repair of release 1.0 (d76b273) on the same RTL, outline rules, constraints and targets; both releases' figures stand side by side below. What stays open is listed at the end and in the run records.

The RTL is frozen from commit 9584e7b on (the RTL last changed in 3780338). From here an RTL change needs a reason from a report, a review or a failing test. Since the freeze the RTL changed twice: in e5f39cd every assertion holds from the first reset on, since from a random start the checks fired on the state before the reset reached their blocks (reason: the top's gate-level simulation, 0 of 24 in top sign-off run 1; record `runs/rtl_random_start.rst`), and in 64afffe a wrong comment on `scan_mode` in `rtl/bfp_lane.sv` was corrected. No design logic changed.

## Release

| | release 1.1 | release 1.0 |
|---|---|---|
| commit | 8049e98 | d76b273 |
| build | `make signoff SIGNOFF_ARGS=--record` from a clean clone with an empty build folder and no lock beside it, one pass, 3 h 11 min on an idle 15-core machine (stage times in `runs/release_1_1.rst`) | `make signoff` from a clean checkout with an empty build folder, in three passes over one folder (a session stop ended the first; no stage ran again); the same design rebuilt in one pass took 6 h 18 min |
| `bfp_lane` | SIGNOFF PASS, 27 groups in the build (lock not beside it, figures recorded); setup +27.6 ps, hold +1.5 ps, 51.80 mW. `signoff run --release -j 4`: SIGNOFF PASS, 29 groups, lock and record compared, report marked release | lane sign-off run 11: SIGNOFF PASS, 29 groups, lock compared; setup +15.5 ps, hold +4.7 ps, 51.78 mW; `--release -j 4` SIGNOFF PASS |
| `bfp_top` | SIGNOFF PASS, 28 groups in the build; setup +21.9 ps, hold +6.2 ps, 235.85 mW. `signoff run --release -j 10`: SIGNOFF PASS, 30 groups, lock and record compared, report marked release | top sign-off run 8: SIGNOFF PASS, 30 groups, lock compared; setup +11.5 ps, hold +2.1 ps, 236.46 mW; `--release -j 6` SIGNOFF PASS |
| own checks | all pass: flat timing, scan (lane and top), reset, SLVT (lane and top), selectivity loop with the grant order check, both floorplans, PLL keep-out, PLL IR, PLL interface, IR sum | all pass (the same list) |
| hand-off | `make handoff` in the build, `build/handoff` with its `MANIFEST` (27 files, both levels SIGNED OFF) | `make handoff`, 27 files |

Open in release 1.1, none of which fails a check: the top has 3,099 hold buffers against the job's goal of 2,000 (missed after three attempts, best value 2,969); the gated clock groups drift apart once routed; the lane's hand-off SDC names another budget reference register than sign-off (0.92 ps apart; changed after the release, see "Open items"); `retire_above[14]` is a mutant survivor that no check catches, since the result order is free.

## Release 1.1 against release 1.0

The flow of release 1.1 holds these changes, each judged on a build and recorded in `runs/`:

- a core clock trunk up the spine with equal branches to the four lane clock pins, a delay line that carries the top's registers to the lanes' own insertion delay, and a branch from the line to each clock gate, placed beside its registers, with no delay buffer ahead of a gate (`flow/bfp_top/clock_trunk.tcl`, `flow/bfp_top/clock_balance.tcl`, record `runs/bfp_top_trees_1.rst`);
- a fabric clock trunk down the spine to station 2, with station 1 clocked 70 ps before it inside the port-register window and the fabric reset synchronizer at the fabric mean as the bus budgets' reference (same record);
- hold repair in mode `scan` after the clock tree (`flow/bfp_top/scan_hold.tcl`);
- registers more than 30 um from their leaf clock buffer moved to a nearer leaf buffer of their group, and 15 ps more hold margin on the west row captures in the global route stage, the final ECO's hold margin at 6 ps (`runs/bfp_top_trees_2.rst`, which also reads where the clock tree stage's estimate and the routed tree part);
- the wire ECO in rounds, each later round extracting the routed result again (`runs/release_1_1_build_1.rst`);
- the lane's H3 parity trees mapped to XOR cells before ABC, which lets the `rtl` check prove the 404 lane points that release 1.0 left to random runs (record `runs/rtl_proof_points.rst`), and a delay buffer on any lane port register that the lane's tree leaves more than 30 ps ahead of the mean;
- detailed routing at 14 threads, the top's sign-off at 12, and a log of each stage's time in `build/build_times.tsv`, which `make signoff` prints as a table at its end (`scripts/build_times.py`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` at a release build.

Figures of release 1.1 against release 1.0. The hold buffers, trees, credit and clock power are from `make report-clock-groups` (release 1.1: `make report-clock-groups CLOCK_GROUPS_SIGNOFF=build/signoff/bfp_top` on the release build; release 1.0: on its release build, or on its design rebuilt at 98a10b7 where a line says "clock tree stage"); "clock tree stage" figures of release 1.1 are from the first release 1.1 build, whose clock tree and detailed route databases (before the wire ECO) are the same bytes as the release build's; sign-off and flat figures from the runs named.

| figure | release 1.0 | release 1.1 (8049e98, release build) |
|---|---|---|
| top hold buffers (goal at most 2,000) | 4,167: 3,840 at the clock tree, 327 at global route | 3,099: 1,878 at the clock tree, 1,221 at global route; none later |
| of them by endpoint kind | bus inputs 2,068, west inputs 785, scan shift 758, other 556 | bus inputs 857, west inputs 1,123, scan shift 930, functional 182, other inputs 7 |
| of them by the largest part of the requirement (SS) | derate 3,294, library check 730, skew 142 | derate 2,175, library check 916, skew 7 |
| common-path credit, gated against ungated groups, SS / FF | 3.4 ps at SS, every pair of groups | 24.5 / 15.3 ps (split at `bfp_line_4/Y`); lane pins 12.0 / 7.9 ps |
| core insertion mean, SS / FF | 471.1 / 286.5 ps; clock tree stage 465.9 / 283.8 ps | 411.3 / 254.5 ps; clock tree stage 395.3 / 242.4 ps |
| core skew over the top's registers, SS / FF | not read at the final stage; clock tree stage 29.2 / 21.1 ps | 59.2 / 42.5 ps (group means 394.5 to 443.2 ps at SS); clock tree stage 32.9 / 25.3 ps |
| core levels to registers | 13 to 17 (clock tree stage) | 11 to 13 |
| fabric insertion mean and skew, SS / FF | clock tree stage: 263.5 / 171.0 ps, skew 19.4 / 17.7 ps, stations balanced | 268.9 / 165.2 ps, skew 59.5 / 48.1 ps (station 1 led by design: 243.7 against 294.0 ps at SS); clock tree stage 279.8 / 172.3 ps |
| clock tree power, own TT estimate at the clock tree stage | 6.76 mW | 6.27 mW |
| hold buffer power, same estimate | 0.60 mW | 0.37 mW |
| clock trees and hold buffers with sign-off's activity (final) | not read | 4.73 mW and 1.21 mW |
| top power (each lane at its own run's figure) | 236.46 mW (lanes 51.78 mW; the top's own cells and the PLL 29.34 mW) | 235.85 mW (lanes 51.80 mW; the top's own cells and the PLL 28.65 mW), of which sign-off's clock power 4.73 mW |
| worst top hold at FF, sign-off | +2.1 ps (`scan`, `row_data[261]`) | +6.2 ps (`func` and `scan`, `u_west_io.beat_data[217]` into `u_distributor.g_entry[2]`) |
| worst hold at FF, flat timing | +0.6 ps (`scan`) | +6.2 ps in `func` and `scan` (the same path) |
| worst hold at the west input ports at FF | +2.1 ps sign-off, +0.6 ps flat | `func`: +17.7 ps flat, +18.0 ps in a session of our own on sign-off's database, FF parasitics and constraints, whose worst hold equals sign-off's 6.19 ps (`row_data[123]` into `u_west_io.beat_data[123]`); `scan`: +9.2 ps flat on the same path; sign-off's worst `scan` hold over all paths is +6.2 ps, so its west port paths hold by at least that (flat timing with the west port lines of 116d4d5, run on the release build's databases) |
| setup, top and lane sign-off | +11.5 ps, +15.5 ps | +21.9 ps, +27.6 ps |
| forwarded clock, edge minus A, SS / FF | -18.5 / +14.1 ps | -4.4 / -0.8 ps (flat timing; `make report-clock-groups` -4.4 / -0.8 ps) |
| `make signoff` from a clean checkout | 6 h 18 min (the design rebuilt at 98a10b7) | 3 h 11 min |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, and with `--release` |

The trunk keeps its common-path credit after routing (24.5 ps at SS), the hold buffers fell by a quarter, the worst top hold rose from +2.1 to +6.2 ps and the west input hold is no longer the top's worst, but the gated groups still drift apart from the clock tree stage's estimate once routed (group means 394.5 to 443.2 ps at SS), and the global route stage repairs against that drift: the goal of 2,000 hold buffers is missed after three attempts: the first candidate (2,969 at its final stage, the best value), a 25 ps lead for the west group (judged at the clock tree stage and dropped) and the release flow (3,099). `runs/bfp_top_trees_1.rst` and `runs/bfp_top_trees_2.rst` give the causes, and the second also weighs a balance on global-route parasitics, not built.

## Targets and measured results

Each figure names the commit it was measured at and the run that made it; release 1.0's figure stands beside where it differs. Run records are in `runs/`; "not run" means no figure exists yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained throughput (`bench_rows_per_cycle`) | at least 2.0 rows a cycle | 2.0 at both levels (release 1.0: 2.0) | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| selectivity loop, every lane | at most 14 cycles | 13 with the result queue full, 11 with every context on one bank, 12 with every context on one bank as the window ends, 11 in the two grant order scenarios; the bank grant's rotating priority and the first grant under a new order hold in all five (153,728 grants checked); release 1.0 the same | 8049e98, release 1.1 build, `make check-loop` |
| size | about 104,000 cells | 101,929 logic cells (110,131 with buffers and ties) at `FILTER_SLOTS` = 7 | a56c8e1, flow synthesis, `runs/filter_slots.rst` |
| lane cells | 44,000 at most (locked) | 22,949 after synthesis (sign-off's count); 28,553 standard cells in the final netlist as `make check-vt-lane` counts them (release 1.0: 22,958 and 28,631) | 8049e98, release 1.1: lane and top sign-off runs of the release build, `make check-vt-lane` |
| top cells | 32,000 at most (locked) | 20,235 after synthesis (sign-off's count); 36,251 standard cells placed (taps and buffers in, fill and decaps out), of which 3,099 hold buffers (release 1.0: 37,215 and 4,167; clean build 1: 41,351 and 9,142) | 8049e98, release 1.1: top sign-off run of the release build, `make check-top-floorplan`, `make report-clock-groups` |
| lane starting utilization | 52% | 51.9% (the plan sizes the core for it) | 8049e98, release 1.1 build, `make lane-check-floorplan` |
| lane outline | from 52%; at most 17,110 um2 (locked goal) | 100.332 x 170.370 um die (17,094 um2), core 100.332 x 169.290 um (release 1.0: 100.386 um wide, 17,103 um2; the plan sizes the width from the synthesized cell area) | 8049e98, release 1.1: lane and top sign-off runs of the release build (goals pass), `make lane-check-floorplan` |
| die outline and aspect | 1.3 to 1.4; at most 110,200 um2 (locked goal) | 290.790 x 378.810 um, 110,154 um2, aspect 1.303 (release 1.0: 290.898 um wide, 110,195 um2) | 8049e98, release 1.1: lane and top sign-off runs of the release build (goals pass), `make check-top-floorplan` |
| plain channel between lanes | at most 12 um | 11.838 um | 8049e98, release 1.1 build, `make check-top-floorplan` |
| lane port registers beside their lane | 30 um at most from the lane pin | largest 25.8, 20.9, 18.7 and 17.9 um (NW, NE, SW, SE), means 5.8, 6.0, 5.4 and 5.9 um (release 1.0: largest 25.7, 26.3, 18.9 and 18.1 um) | 8049e98, release 1.1 build, `make check-top-floorplan` on the final database |
| placed setup WNS at SS | at least -44 ps | top +63.6 ps, lane +25.2 ps, TNS 0 at both | 4479daf and 33a54b3, flow reports, `runs/bfp_top_route_1.rst` |
| routed setup and hold, flow's final report | no negative slack | lane setup +27.58 ps, hold +1.57 ps at FF (ECO reading); top setup +21.86 ps at SS, hold +6.19 ps at FF after its ECO moved 2 cells to a slower Vt (+3.25 ps before) | 8049e98, release 1.1 build, final stages (`runs/release_1_1.rst`) |
| lane setup and hold, SS and FF, `func` and `scan`, extracted | no negative slack | setup +27.6 ps at SS; hold +1.5 ps at FF (the `scan_in[0]` input port path; into an SRAM +12.6 ps, `wd_in[26]`, in a session of our own on sign-off's database, whose worst hold equals sign-off's); release 1.0: +15.5 and +4.7 ps | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| top setup and hold, views of the lanes | no negative slack | setup +21.9 ps at SS, hold +6.2 ps at FF in `func` and `scan` (`u_west_io.beat_data[217]` into `u_distributor.g_entry[2].data[217]`); release 1.0: +11.5 and +2.1 ps | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| flat timing across both levels, SS and FF, `func` and `scan` | clean in both orientations | pass: setup worst +21.9 ps (SS `func`); hold worst +6.2 ps (FF `func` and `scan`, `u_west_io.beat_data[217]`), +22.5 ps at SS; lane copies at their pins at least 51.6 ps of setup (MY) and 21.8 ps of hold (R0); release 1.0: +10.9 and +0.6 ps | 8049e98, release 1.1 build, `make check-flat` |
| forwarded clock `core_clk_out` | edge leaves the pin within 30 ps of the mean register arrival | -4.4 ps at SS, -0.8 ps at FF (release 1.0: -18.5 and +14.1 ps) | 8049e98, release 1.1 build, `make check-flat` |
| routing and DRC | clean | lane and top: routing pass, 0 router violations (the wire ECO's last route 0 as well); DRC pass at both (markers of rules that stock blocks break too are not judged) | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| LVS | clean | lane pass; top pass (traced metal to cell pins; the kit has no LVS deck) | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| lane clock | slew 60 ps at TT, port skew 44.4 ps | slew 37.2 ps; port skew 34.5 ps at SS, 0 of 985 port registers over (release 1.0: 30.6 and 34.7 ps) | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| top clocks | as locked | all 22 items pass | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| electrical (slew, capacitance, fanout) | as locked | pass at both levels (top 13 of 13 items; worst slew 281.3 ps at SS against 320) | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| SLVT share | at most 35% of cells | lane 9.75% of cells (7.39% of area), top 5.60% (4.47%), final netlists (release 1.0: 10.9% and 5.43%) | 8049e98, release 1.1 build, `make check-vt-lane`, `make check-vt-top` |
| scan shift, every chain (DR-5) | every chain shifts | lane: 4 chains, 4,529 flops, pass; top: 22 chains through the lanes, 23,072 flops, pass | 8049e98, release 1.1 build, `make check-scan-lane`, `make check-scan-top` |
| four-state reset simulation | no unknown control output after reset | pass on the synthesized netlists | 8049e98, release 1.1 build, `make check-reset` |
| gate-level simulation | bench passes on the netlists | lane and top 24 of 24, with the bench's lock check | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| mutants, lane | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| coverage | 90% of lines and branches | top 801 of 801 lines, 272 of 272 branches; lane 348 of 348 and 107 of 107 | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| static IR | 1.0% lane, 1.5% top, 1% at the PLL pins | lane 0.693% VDD, 0.593% VSS; top 1.093% VDD, 1.164% VSS with each lane loaded at its own sign-off power; PLL pins 0.269% VDD, 0.762% VSS (release 1.0: lane 0.547% and 0.580%, top 1.094% and 1.166%) | 8049e98, release 1.1: lane and top sign-off runs of the release build, `make check-pll-ir` |
| static IR, both levels summed per rail | 2.5% | VDD 1.786% (lane 0.693% + top 1.093%), VSS 1.757% (0.593% + 1.164%) | 8049e98, release 1.1 build, `make check-ir-summary` |
| PLL keep-out | 5 um cell halo, no top signal or clock wire over the PLL on M1 to M7 | nearest cell 5.028 um from the body; no signal wiring over it apart from 12 M5 pin accesses of its own nets; supply only as M8 and M9 straps and M7-to-M8 vias onto its own stripes | 8049e98, release 1.1 build, `make check-pll-keepout` |
| PLL control window and `pll_*` ports, SS and FF, extracted | 150 ps setup and hold against `ref_clk`; 40% of the reference period outside | control pins: worst setup slack 3425.3 ps (SS), hold 3878.1 ps (FF); ports: worst setup slack 4404.6 ps (SS, `pll_locked`), hold 12.4 ps (FF, `pll_trim[1]`); `lock` reaches one synchronizer first stage in each domain and nothing else | 8049e98, release 1.1 build, `make check-pll-interface` with the top sign-off run's parasitics |
| reset held until lock, lock loss | core reset until lock; a lock loss resets the core and drops `core_rst_n_out` | every rise of `core_rst_n_out` in every bench run checked against the lock: 58 rises in the twelve runs (34 in `resets`, 5 in `pll`, 5 in `resets_alone`), the earliest 20 core cycles after lock, against 16; three PLL drops in traffic in `pll`, each a core reset | 8049e98, release 1.1: lane and top sign-off runs of the release build (bench, gatesim) |
| CI time | toward 20 minutes | 1,119 s (18.7 min) in CI; 883 s (14.7 min) for `.ci/run` from an empty build folder and an empty `HOME` on an otherwise idle 15-core machine; 716 s (11.9 min) for `.ci/run` at 509c7fa from an empty build folder and `HOME`, with flow runs beside it at lower priority | CI of the landing of a9c67b7; `.ci/run` at 1adc96b and at 509c7fa |
| power on the workload | (SRAMs at 2.5 mW each) | lane 51.80 mW; top 235.85 mW, each lane counted at its own run's figure (release 1.0: 51.78 and 236.46 mW) | 8049e98, release 1.1: lane and top sign-off runs of the release build |
| sign-off | SIGNOFF PASS at every level | lane and top SIGNOFF PASS, and PASS with `--release` at both (release 1.0 the same) | 8049e98, release 1.1: lane and top sign-off runs of the release build, `--release` runs (`runs/release_1_1.rst`) |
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
| `make check-flat`, `check-pll-ir` | flat timing across both levels at SS and FF in both modes, the top's port budgets counted from the registers that the top's own timing chooses (a session of the top alone first), with the worst paths through each lane copy's pins and from the west input ports; and the drop at the PLL's supply pins |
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

Nothing fails at release 1.1, and `signoff/pending` and `tb/pending` are empty. These are the known weaknesses, each with its figure and run.

- The top's core clock tree has a shared trunk since release 1.1 (release 1.0: every clock gate hung off the root, 3.4 ps of common-path credit at SS). Its credit holds after routing (24.5 ps at SS), its group balance does not: the gated groups' branches and subtrees route slower than the clock tree stage estimates them (the west group 49 ps from the line down against 12 for the ungated one, `runs/bfp_top_trees_2.rst`), so the group means spread from 394.5 to 443.2 ps at SS on the release build, and no single clock wire RC fits both the trunk and the builder's subtrees.
- The `rtl` check leaves 6 of 16,535 top points (`u_distributor.due_row[0]` to `[5]`) to its random runs (64 runs of 20,000 cycles, release 1.1 build): those bits load 0 at every load, which synthesis folds and the check's proof budget at the top does not show, and only an RTL change would remove them (`runs/rtl_proof_points.rst`). The lane's 4,529 registers are all proved since release 1.1 (release 1.0 left 404 lane points to random runs).
- Release 1.1 has 3,099 hold buffers at the top (bus inputs 857, west inputs 1,123, scan shift 930), against the job's goal of 2,000: missed after three attempts, best value 2,969 (section "Release 1.1 against release 1.0"). The bus and west input budgets count from a register's clock arrival with no common-path credit, so the derate acts on the whole latency (1,980 of the 3,099), scan hops between leaf nets carry the flow's 26 ps margin, and the global route stage repairs against the gated groups' drift (`runs/bfp_top_trees_2.rst`).
- The top's worst hold in release 1.1 is +6.2 ps at FF in sign-off and in flat timing, on a path between the west beat registers and a distributor entry; the west input ports hold at FF by +17.7 ps in mode `func` and +9.2 ps in mode `scan` in flat timing (116d4d5 on the release build's databases), and by +18.0 ps in mode `func` in a session of our own that reads as sign-off does (release 1.0: +2.1 ps in sign-off, +0.6 ps flat). The PLL control ports hold by 12.4 ps at FF (`pll_trim[1]`, PLL interface check).
- Our own timing sessions in mode `scan` (`make report-clock-groups`, the hand-off's read-back) do not time registers behind a clock gate, since OpenSTA passes no edge through a gate whose enable the scan constraints hold at 1. Sign-off and flat timing time them.
- The lane's worst hold in sign-off is +1.5 ps at FF on the `scan_in[0]` input port path (release 1.0: +4.7 ps), after the lane's port-register fix and repair margins (`runs/rtl_proof_points.rst`).
- Flat timing takes the top's port-budget reference registers from a session of the top alone, one corner at a time, so its choice can differ from top sign-off's. In release 1.0 the same path read +0.6 ps there and +2.1 ps in sign-off; in release 1.1 both read +6.2 ps.
- Mutant survivors (`tb/README.rst`): the sign-off mutant runs leave 1 of 30 and 2 of 20 at the top and 4 and 3 at the lane. The selectivity loop bench's grant order check catches five of the six that move only the cycle of verdict beats, replayed by hand on copies of the RTL (one of them through the lane's own assertion). `retire_above[14]` is caught by no check, because the specification lets results leave a lane in any order. Four more change nothing at the top's ports, with the argument written for each.
- The wire ECO's `repair_design` runs without estimated parasitics (`EST-0027`) and sizes on pin loads. Its detailed route works over the whole die: 63.8 minutes in three rounds on the release build, five detailed routes of which three stopped on DRT-1231 at scan input or scan enable pins that no edit touched; its first round reroutes every scan enable net, because the router finds no access point at some scan enable pins that no edit touched. Its own routing can leave a net slower than its bound (round 1 made `place12462/A` 342.0 ps; round 2 repaired it). The lanes' `scan_mode` inputs stay over its bound in every round, since the constraints hold them constant and neither the repair nor sign-off acts on them.
- Release 1.1's hand-off SDC of the lane names another budget reference register in mode `func` than sign-off chose (`g_bank[4].u_bank.read_bits[2]` against `g_context[11].u_context.hash0[22]`, 0.92 ps apart early), so its read-back hold is 25.77 ps against sign-off's 24.85 ps; the manifest allows for the difference and lists the registers. The cause: the hand-off session read the constraints without the driving cells, which the timing model needs, and so without the one on the clock port. 22c0692, after the release, writes the SDCs in a session of their own with the driving cells; on the release build's databases the lane's SDC then names sign-off's register and the read-back gives 24.85 ps (`runs/release_1_1.rst`, "After the release").
- The top's Liberty model in the hand-off has no arcs on the ports of the core clock domain, since `core_clk` starts at the PLL inside the block (*Chip integration*, section "Estimates and approximations", says how the chip times that interface instead).
- Icarus cannot read the RTL's H3 table package, so the four-state reset simulation runs on the synthesized netlists.
- The SRAMs have a typical view only, and sign-off's IR run loads each SRAM and the PLL with their Liberty power plus the specification's figure, so SS and FF timing through the SRAMs are estimates and the drops lean high.
- The release 1.1 hand-off's `MANIFEST` reads "tree with local changes (1 paths)": the build renewed `runs/signoff.csv` with `--record`, as a release build does, and that file is committed after it (8d2738b).
