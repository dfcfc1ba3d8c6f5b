# Ditchling-BFP

Ditchling-BFP is the partitioned-hash Bloom filter prober of a storage scan offload chip. It takes up to two rows a cycle from the scan decoders on a 288-bit valid/ready stream, probes each row's 64-bit keys against up to `FILTER_SLOTS` pushed Bloom filters, and returns one keep bit a row, in row order, to the selection-vector writer. Four hardened probe lanes (`bfp_lane`), each holding a full replica of the filters in eight 256x64 SRAMs, do the probing. The top (`bfp_top`) deals the rows, reorders the verdicts, keeps the statistics that reorder and disable filters, carries the fabric's 544-bit bus through two stations, and holds the PLL that makes the 1.125 GHz core clock. The target is ASAP7 with OpenROAD-flow-scripts.

![Routed top level: four lanes around the spine, PLL at the south end (run bfp_top_route_2, top run 5)](runs/bfp_top_route_2.png)

Both levels are routed to GDS and have had a full sign-off run in both modes, and flat timing has run across both levels at SS and FF in both modes. Neither level is signed off: the lane misses setup by 13.1 ps on two paths and the top by 49.0 ps on 17, the top's gate-level simulations fail, and the rest of what is open is listed below and in `signoff/pending`. `make handoff` has built the hand-off views of both levels from these results (`build/handoff`, not committed).

The RTL is frozen from commit 9584e7b on (the RTL last changed in 3780338). From here an RTL change needs a reason from a report, a review or a failing test. Since the freeze the RTL changed once, in e5f39cd: every assertion holds from the first reset on, since from a random start the checks fired on the state before the reset reached their blocks (reason: the top's gate-level simulation, 0 of 24 in top sign-off run 1; record `runs/rtl_random_start.rst`). No design logic changed.

## Targets and measured results

Each figure names the commit it was measured at and the run that made it. Run records are in `runs/`; "not run" means no figure exists yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained throughput (`bench_rows_per_cycle`) | at least 2.0 rows a cycle | 2.0 | 8d7c070, top sign-off run 1 (`runs/bfp_top_signoff_1.rst`); lane sign-off run 2 |
| selectivity loop, every lane | at most 14 cycles | 13 with the result queue full, 11 with every context on one bank, 12 with every context on one bank as the window ends | 545f0d4, `make check-loop` (`runs/bfp_lane_signoff_2.rst`) |
| size | about 104,000 cells | 101,929 logic cells (110,131 with buffers and ties) at `FILTER_SLOTS` = 7 | a56c8e1, flow synthesis, `runs/filter_slots.rst` |
| lane cells | 44,000 at most (locked) | 20,825 logic, 22,474 in all after synthesis; 30,881 standard cells routed | a56c8e1, `runs/bfp_lane_place_2.rst`; 38ac3f4, lane run 3 (`runs/bfp_lane_route_2.rst`) |
| top cells | 32,000 at most (locked) | 18,629 logic, 20,235 in all after synthesis; 41,240 instances routed (8,055 taps, 13,479 repair buffers) | a796e24, `runs/bfp_top_place_1.rst`; 8d7c070, top run 5 (`runs/bfp_top_route_2.rst`) |
| lane starting utilization | 52% | 51.9% | 545f0d4, `make lane-check-floorplan` (`runs/bfp_lane_signoff_2.rst`) |
| lane outline | from 52% | 100.116 x 170.370 um die (17,057 um2), one-row gap between the SRAMs of a column | 33a54b3, `runs/bfp_lane_route_2.rst`; lane sign-off run 2 |
| die outline and aspect | 1.3 to 1.4 | 290.358 x 378.000 um, 109,755 um2, aspect 1.302 | 4479daf, `runs/bfp_top_route_1.rst`; `make check-top-floorplan` passes at 545f0d4 |
| plain channel between lanes | at most 12 um | 11.838 um | 4479daf, `runs/bfp_top_route_1.rst` |
| placed setup WNS at SS | at least -44 ps | top +63.6 ps, lane +25.2 ps, TNS 0 at both | 4479daf and 33a54b3, flow reports, `runs/bfp_top_route_1.rst` |
| routed setup and hold, flow's final report | no negative slack | lane setup -19.83 ps (TNS -34.8), hold +3.07 ps; top setup -48.96 ps (TNS -178.8), hold +2.43 ps | 545f0d4 and 8d7c070, `runs/bfp_lane_signoff_2.rst`, `runs/bfp_top_route_2.rst` |
| lane setup and hold, SS and FF, `func` and `scan`, extracted | no negative slack | setup -13.1 ps at SS (2 of 9,719 endpoints, `rst_n` to two row clock gates); hold +6.8 ps | 545f0d4, lane sign-off run 2 (`runs/bfp_lane_signoff_2.rst`) |
| top setup and hold, views of the lanes | no negative slack | setup -49.0 ps at SS (17 of 10,936 endpoints, distributor to the NE and SE lane port registers); 29 of 30 slack items pass | 8d7c070, top sign-off run 1 (`runs/bfp_top_signoff_1.rst`) |
| flat timing across both levels, SS and FF, `func` and `scan` | clean in both orientations | setup -49.3 ps (SS `func`, 24 endpoints); hold -9.7 ps (SS `scan`), -6.8 ps (FF, 38 endpoints at the NE lane's inputs) | 8d7c070, `make check-flat` (`runs/flat_timing.rst`) |
| forwarded clock `core_clk_out` | edge within 30 ps of the mean register arrival | 497.4 vs 493.0 ps after the clock tree (estimate); flat timing on the routed top: 42.8 ps early at SS, 28.5 ps at FF | 81ab75e, `runs/bfp_top_route_2.rst`; 8d7c070, `runs/flat_timing.rst` |
| routing and DRC | clean | lane and top: routing pass, 0 router violations; DRC pass at both (lane on its sampled windows, top on 228 of 1,140 windows; markers of rules that stock blocks break too are not judged) | 545f0d4 and 8d7c070, lane sign-off run 2, top sign-off run 1 |
| LVS | clean | lane and top pass (traced metal to cell pins; the kit has no LVS deck) | lane sign-off run 2, top sign-off run 1 |
| lane clock | slew 60 ps at TT, port skew 44.4 ps | slew passes; port skew 49.4 ps at 1 of 985 port registers | 545f0d4, lane sign-off run 2 |
| top clocks | as locked | all 22 items pass | 8d7c070, top sign-off run 1 |
| SLVT share | at most 35% of cells | lane 12.7% of cells (9.9% of area), top 5.8% (4.9%), final netlists | 545f0d4 and 8d7c070, `make check-vt-lane`, `make check-vt-top` |
| scan shift, every chain (DR-5) | every chain shifts | lane: 4 chains, 4,529 flops; top: 22 chains through the four lane netlists, 23,072 flops; final netlists | 545f0d4 and 8d7c070, `make check-scan-lane`, `make check-scan-top` |
| four-state reset simulation | no unknown control output after reset | pass on the synthesized netlists | 545f0d4, `make check-reset` |
| gate-level simulation | bench passes on the netlists | lane 24 of 24 pass; top 0 of 24: every run stops at 16 to 76 ns on a lane assertion | lane sign-off run 2, top sign-off run 1 |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | 436523c, `signoff run --only ... --record` |
| mutants, lane | 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | 436523c, `signoff run --only ... --record`; lane sign-off run 2 passes |
| coverage | 90% of lines and branches | top 765 of 765 lines, 254 of 254 branches; lane 328 of 328 and 97 of 97 | 9584e7b, `make ci`; sign-off runs pass |
| static IR | 1.0% lane, 1.5% top, 1% at the PLL pins | lane 0.80% (5.6 mV), top 0.97% (6.8 mV); PLL pins VDD 0.28%, VSS 0.66% | 545f0d4, lane sign-off run 2; 8d7c070, top sign-off run 1 and `make check-pll-ir` |
| power on the workload | (SRAMs at 2.5 mW each) | lane 51.7 mW; top 29.6 mW, with the lanes and the PLL only as their views and locked figures give (6.0 mW) | 545f0d4, lane sign-off run 2; 8d7c070, top sign-off run 1 |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF OPEN (25 groups pass; open: slack, clocks); top SIGNOFF FAIL (23 groups pass; gatesim, structure, crossings, slack, electrical, levels; structure and crossings pass on the configuration as changed after it) | 8d7c070, lane sign-off run 3 (`runs/bfp_lane_signoff_2.rst`), top sign-off run 1 (`runs/bfp_top_signoff_1.rst`); `levels` is open once the lane run 3 stands |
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

The items that fail or have not run stand in `signoff/pending` and in the table above.

- Lane setup: -13.1 ps at SS on two paths from `rst_n` to the row clock gates of contexts 9 and 12, whose enable driver (a `NAND2x2` in SLVT) drives a long wire; threshold-voltage swaps have nothing left to give there, and the routed ECO that would mend it has not been made (`runs/bfp_lane_signoff_2.rst`).
- Lane port skew: 49.4 ps against 44.4 ps at one of 985 port registers (`runs/bfp_lane_signoff_2.rst`).
- Top setup: -49.0 ps on 17 port registers of the NE and SE lanes, fed from the distributor. The clock tree step now puts delay buffers ahead of clock gates that the tree left early, which balanced the east row gates on the placement estimate, but on the extracted parasitics the NE port registers still see the clock some 90 ps before the distributor's. The lane's threshold-voltage ECO, run in the top's final stage, took setup from -48.96 ps to -1,388.73 ps, while the same script in a scratch session on the same database and SPEF ended at +6.40 ps; the cause was not found, and the top's final stage runs without it (`runs/bfp_top_route_2.rst`).
- Top electrical: 11 pins over the 320 ps slew limit at SS (worst `u_west_io.beat_data[261]/SI`, 418.6 ps), and `scan_in[21]` meets logic with no port buffer (`runs/bfp_top_signoff_1.rst`).
- Top gate-level simulation: 0 of 24 items pass; every test of both netlists stops at 16 to 76 ns on an assertion inside the lane RTL (`bfp_lane_bank.sv` line 117, `bfp_lane_grant.sv` line 237) when the flops start at ones and from some random seeds. Why was not found; one reading, not checked with a waveform, is that the lane's reset input starts released while the top's reset synchronizers still hold their start values (`runs/bfp_top_signoff_1.rst`).
- Flat timing: hold -6.8 ps at FF on 38 input registers of the NE lane, -9.7 ps at SS in `scan` from `scan_in[18]`, and `core_clk_out` 42.8 ps before the top registers' mean at SS, against 30 ps (`runs/flat_timing.rst`).
- `make signoff` has not been run end to end from a clean checkout: this session rebuilt the top from its clock tree and the lane from its final stage only.
- The top needs about 8,800 hold buffers, nearly all on scan inputs, since the chains are stitched before the tree and the flow's hold margin is 20 ps.
- The NE and NW lane port registers were placed up to 164 um from their lane pins on the earlier placement (`runs/bfp_top_place_2.rst`); not measured on the routed top.
- Icarus cannot read the RTL's H3 table package, so the four-state reset simulation runs on the synthesized netlists, not on the RTL.
- The sign-off power figure counts the PLL twice, once from its Liberty and once as the locked 3 mW macro figure.
- A comment in `rtl/bfp_lane.sv` says `scan_mode` reaches the lane's flops once the chains are stitched; it does not, and the lane's configuration lists it as an unread input.
- Mutant survivors and their reasons are listed in `tb/README.rst`.
