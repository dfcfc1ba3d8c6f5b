# Ditchling-BFP

Ditchling-BFP is the partitioned-hash Bloom filter prober of a storage scan offload chip. It takes up to two rows a cycle from the scan decoders on a 288-bit valid/ready stream, probes each row's 64-bit keys against up to `FILTER_SLOTS` pushed Bloom filters, and returns one keep bit a row, in row order, to the selection-vector writer. Four hardened probe lanes (`bfp_lane`), each holding a full replica of the filters in eight 256x64 SRAMs, do the probing. The top (`bfp_top`) deals the rows, reorders the verdicts, keeps the statistics that reorder and disable filters, carries the fabric's 544-bit bus through two stations, and holds the PLL that makes the 1.125 GHz core clock. The target is ASAP7 with OpenROAD-flow-scripts.

![Routed top level: four lanes around the spine, PLL at the south end (clean build 1 at 7e90bd5)](runs/signoff_clean_1.png)

`make signoff` has built both levels from a clean checkout to GDS (commit 7e90bd5, clean build 1, `runs/signoff_clean_1.rst`) and run the sign-off command on each, flat timing at SS and FF in both modes, the own checks and the hand-off views. The lane signs off: SIGNOFF PASS (lane sign-off run 5 on that build). The top does not: top sign-off run 2 is SIGNOFF FAIL with 23 groups passing: setup -4.2 ps and hold -6.3 ps stay open, the top's database kept the placed lane's abstract, whose open strip along the lane's bottom edge let one top net short into the NW lane (macros, lvs), and gatesim and electrical, which now pass, failed only on their stale pending rows. The rest of what is open is listed below and in `signoff/pending`.

The RTL is frozen from commit 9584e7b on (the RTL last changed in 3780338). From here an RTL change needs a reason from a report, a review or a failing test. Since the freeze the RTL changed once, in e5f39cd: every assertion holds from the first reset on, since from a random start the checks fired on the state before the reset reached their blocks (reason: the top's gate-level simulation, 0 of 24 in top sign-off run 1; record `runs/rtl_random_start.rst`). No design logic changed.

## Targets and measured results

Each figure names the commit it was measured at and the run that made it. Run records are in `runs/`; "not run" means no figure exists yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained throughput (`bench_rows_per_cycle`) | at least 2.0 rows a cycle | 2.0 | 8d7c070, top sign-off run 1 (`runs/bfp_top_signoff_1.rst`); lane sign-off run 2 |
| selectivity loop, every lane | at most 14 cycles | 13 with the result queue full, 11 with every context on one bank, 12 with every context on one bank as the window ends | 7e90bd5, clean build 1, `make check-loop` |
| size | about 104,000 cells | 101,929 logic cells (110,131 with buffers and ties) at `FILTER_SLOTS` = 7 | a56c8e1, flow synthesis, `runs/filter_slots.rst` |
| lane cells | 44,000 at most (locked) | 22,958 after synthesis (sign-off's count); 31,453 standard cells routed | 7e90bd5, clean build 1, lane sign-off run 5 (`runs/bfp_lane_signoff_4.rst`) |
| top cells | 32,000 at most (locked) | 18,629 logic, 20,235 in all after synthesis; 41,351 instances routed, 8,506 hold buffers at the clock tree | a796e24, `runs/bfp_top_place_1.rst`; 7e90bd5, clean build 1 (`runs/signoff_clean_1.rst`) |
| lane starting utilization | 52% | 52% (the plan sizes the core for it) | 7e90bd5, clean build 1, lane plan (`runs/bfp_lane_signoff_4.rst`) |
| lane outline | from 52% | 100.386 x 170.370 um die (17,102.8 um2), core 100.386 x 169.290 um | 7e90bd5, clean build 1 (`runs/bfp_lane_signoff_4.rst`) |
| die outline and aspect | 1.3 to 1.4 | 290.898 x 378.810 um, 110,195 um2, aspect 1.302 | 7e90bd5, clean build 1 (`runs/signoff_clean_1.rst`) |
| plain channel between lanes | at most 12 um | 11.838 um | 7e90bd5, clean build 1, top plan |
| placed setup WNS at SS | at least -44 ps | top +63.6 ps, lane +25.2 ps, TNS 0 at both | 4479daf and 33a54b3, flow reports, `runs/bfp_top_route_1.rst` |
| routed setup and hold, flow's final report | no negative slack | lane setup +15.51 ps, hold +2.97 ps; top setup -4.24 ps (1 endpoint), hold -6.00 ps (TNS -14.8) | 7e90bd5, clean build 1 (`runs/bfp_lane_signoff_4.rst`, `runs/signoff_clean_1.rst`) |
| lane setup and hold, SS and FF, `func` and `scan`, extracted | no negative slack | setup +15.5 ps at SS; hold +4.7 ps at FF | 7e90bd5 build, lane sign-off run 5 (`runs/bfp_lane_signoff_4.rst`) |
| top setup and hold, views of the lanes | no negative slack | setup -4.2 ps at SS `func` (1 endpoint, distributor to the SE lane port); hold -6.3 ps at FF in both modes (5 of 10,931 endpoints, scan shift paths between lane port registers and in the north bus station) | 7e90bd5, top sign-off run 2 (`runs/signoff_clean_1.rst`) |
| flat timing across both levels, SS and FF, `func` and `scan` | clean in both orientations | setup -4.7 ps (SS `func`, 1 endpoint); hold -5.8 ps at FF in both modes (4 endpoints), +20.0 ps at SS | 7e90bd5, clean build 1, `make check-flat` (`runs/signoff_clean_1.rst`) |
| forwarded clock `core_clk_out` | edge within 30 ps of the mean register arrival | 473.3 vs 483.0 ps after the clock tree (estimate); flat timing on the routed top: 57.6 ps early at SS, 42.4 ps at FF | 7e90bd5, clean build 1 (`runs/signoff_clean_1.rst`) |
| routing and DRC | clean | lane and top: routing pass, 0 router violations; DRC pass at both (lane on 40 of 198 windows, top on 228 of 1,140; markers of rules that stock blocks break too are not judged) | 7e90bd5 build, lane sign-off run 5, top sign-off run 2 |
| LVS | clean | lane pass; top fails on 1 short, net825 into the NW lane, through the strip that the placed lane's abstract leaves open (traced metal to cell pins; the kit has no LVS deck) | 7e90bd5 build, lane sign-off run 5, top sign-off run 2 |
| lane clock | slew 60 ps at TT, port skew 44.4 ps | slew 30.6 ps; port skew 34.7 ps at SS, 0 of 986 port registers over | 7e90bd5 build, lane sign-off run 5 |
| top clocks | as locked | all 22 items pass | 7e90bd5, top sign-off run 2 |
| SLVT share | at most 35% of cells | lane 10.92% of cells (8.74% of area), top 4.46% (3.97%), final netlists | 7e90bd5, clean build 1, `make check-vt-lane`, `make check-vt-top` |
| scan shift, every chain (DR-5) | every chain shifts | lane: 4 chains, 4,529 flops; top: 22 chains through the four lane netlists, 23,072 flops; final netlists | 7e90bd5, clean build 1, `make check-scan-lane`, `make check-scan-top` |
| four-state reset simulation | no unknown control output after reset | pass on the synthesized netlists | 7e90bd5, clean build 1, `make check-reset` |
| gate-level simulation | bench passes on the netlists | lane 24 of 24; top 24 of 24 (the 25th item is the stale pending row) | 7e90bd5 build, lane sign-off run 5, top sign-off run 2 |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | 436523c, `signoff run --only ... --record` |
| mutants, lane | 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | 436523c, `signoff run --only ... --record`; lane sign-off run 2 passes |
| coverage | 90% of lines and branches | top 765 of 765 lines, 254 of 254 branches; lane 328 of 328 and 97 of 97 | 9584e7b, `make ci`; sign-off runs pass |
| static IR | 1.0% lane, 1.5% top, 1% at the PLL pins | lane 0.55% VDD, 0.58% VSS; top passes; PLL pins pass | 7e90bd5 build, lane sign-off run 5, top sign-off run 2, `make check-pll-ir` |
| power on the workload | (SRAMs at 2.5 mW each) | lane 51.78 mW; top 236.4 mW, each lane counted at its own run's 51.78 mW | 7e90bd5 build, lane sign-off run 5, top sign-off run 2 |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS; top SIGNOFF FAIL (23 groups pass; failed: gatesim and electrical on stale pending rows, macros, lvs, record; open: slack) | 7e90bd5 build, lane sign-off run 5 (`runs/bfp_lane_signoff_4.rst`), top sign-off run 2 (`runs/signoff_clean_1.rst`) |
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
| `make check-self-tests`, `check-flat-self-test`, `check-pll-ir-self-test`, `check-top-floorplan-self-test` | each own check against planted faults |

Every stage restarts only when the content of its inputs changed. The `build/` folder holds every product and is never committed. `signoff` judges every level; the own checks cover what it does not measure.

## Open items

The items that fail or have not run stand in `signoff/pending` and in the table above (clean build 1, `runs/signoff_clean_1.rst`).

- Top setup -4.2 ps at SS on one endpoint (distributor to the SE lane port) and hold -6.3 ps at FF on 5 scan shift endpoints; no routed ECO has been made.
- The top's database keeps the placed lane's abstract from its floorplan on; its obstructions leave a 0.5 um strip along each lane's bottom edge open, and one top net shorts into the NW lane there (sign-off `macros` and `lvs`).
- Flat timing: setup -4.7 ps at SS, hold -5.8 ps at FF; `core_clk_out` 57.6 ps before the top registers' mean at SS, against 30 ps.
- The top's Vt-swap ECO gave -1,388.73 ps in the flow's final stage and +6.40 ps in a scratch session on run 5; the cause was not found and the final stage runs without it.
- The top needs about 8,500 hold buffers, nearly all on scan inputs.
- The NE and NW lane port registers were placed up to 164 um from their lane pins on an earlier placement (`runs/bfp_top_place_2.rst`); not measured since.
- Icarus cannot read the RTL's H3 table package, so the four-state reset simulation runs on the synthesized netlists.
- A comment in `rtl/bfp_lane.sv` says `scan_mode` reaches the lane's flops once the chains are stitched; it does not, and the lane's configuration lists it as an unread input.
- Mutant survivors and their reasons are listed in `tb/README.rst`.
