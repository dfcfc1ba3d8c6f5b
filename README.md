# Ditchling-BFP

Ditchling-BFP is the partitioned-hash Bloom filter prober of a storage scan offload chip. It takes up to two rows a cycle from the scan decoders on a 288-bit valid/ready stream, probes each row's 64-bit keys against up to `FILTER_SLOTS` pushed Bloom filters, and returns one keep bit a row, in row order, to the selection-vector writer. Four hardened probe lanes (`bfp_lane`), each holding a full replica of the filters in eight 256x64 SRAMs, do the probing. The top (`bfp_top`) deals the rows, reorders the verdicts, keeps the statistics that reorder and disable filters, carries the fabric's 544-bit bus through two stations, and holds the PLL that makes the 1.125 GHz core clock. The target is ASAP7 with OpenROAD-flow-scripts.

![Placed top level: four lanes around the spine, PLL at the south end (run bfp_top_place_1)](runs/bfp_top_place_1.png)

The lane is routed to GDS with its hand-off views (run 3, not yet judged by sign-off). The top is routed, but its final stage ran without its ECO, and it has no GDS, no sign-off run and no flat timing yet (see the open items). The design is not signed off.

The RTL is frozen from commit 9584e7b on (the RTL last changed in 3780338). From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

Each figure names the commit it was measured at and the run that made it. Run records are in `runs/`; "not run" means no figure exists yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained throughput (`bench_rows_per_cycle`) | at least 2.0 rows a cycle | 2.0 | 9584e7b, `make ci` (top bench); lane sign-off run 2 |
| selectivity loop, every lane | at most 14 cycles | 13 with the result queue full, 11 with every context on one bank, 12 with every context on one bank as the window ends | 2bbcf7a, `tests/loop/run_loop.sh`, `runs/selectivity_loop.rst` |
| size | about 104,000 cells | 101,929 logic cells (110,131 with buffers and ties) at `FILTER_SLOTS` = 7 | a56c8e1, flow synthesis, `runs/filter_slots.rst` |
| lane cells | 44,000 at most (locked) | 20,825 logic, 22,474 in all after synthesis; 28,518 standard cells routed | a56c8e1, `runs/bfp_lane_place_2.rst`; 8f51ed7, `runs/bfp_lane_route_1.rst` |
| top cells | 32,000 at most (locked) | 18,629 logic, 20,235 in all | a796e24, `runs/bfp_top_place_1.rst` |
| lane starting utilization | 52% | 51.9% | c038d98, `runs/bfp_lane_place_3.rst`; held by `make lane-check-floorplan` at 8f51ed7 |
| lane outline | from 52% | 100.116 x 170.370 um die (17,057 um2), one-row gap between the SRAMs of a column | 33a54b3, `runs/bfp_lane_route_2.rst` |
| die outline and aspect | 1.3 to 1.4 | 290.358 x 378.000 um, 109,755 um2, aspect 1.302 | 4479daf, `runs/bfp_top_route_1.rst`; `make check-top-floorplan` on the placed top passes |
| plain channel between lanes | at most 12 um | 11.838 um | 4479daf, `runs/bfp_top_route_1.rst` |
| placed setup WNS at SS | at least -44 ps | top +63.6 ps, lane +25.2 ps, TNS 0 at both | 4479daf and 33a54b3, flow reports, `runs/bfp_top_route_1.rst` |
| routed setup and hold, flow's final report | no negative slack | lane run 3 setup +5.8 ps, hold -5.3 ps; top setup -59.0 ps (TNS -1,240.2), hold -11.7 ps, without its ECO | 38ac3f4 and 89fa246, `runs/bfp_lane_route_2.rst`, `runs/bfp_top_route_1.rst` |
| lane setup and hold, SS and FF, `func` and `scan`, extracted | no negative slack | setup +2.7 ps at SS, hold +6.3 ps at FF; all 36 slack items pass | 9584e7b, lane sign-off run 2 (`runs/bfp_lane_signoff_1.rst`) |
| lane routing | no DRC marker | 0 markers after detailed routing (run 3); top 0 at the router's end | 38ac3f4, flow route logs; not judged by sign-off yet |
| lane clock | slew 60 ps at TT, port skew 44.4 ps | slew 80.4 ps at 4 pins, port skew 57.1 ps at 6 of 985 port registers | 9584e7b, lane sign-off run 2 |
| SLVT share | at most 35% of cells | lane 12.6% routed; top 7.5% placed | 8f51ed7, `make check-vt-lane`; `runs/own_checks.rst` |
| scan shift, every chain (DR-5) | every chain shifts | lane: 4 chains, 4,529 flops, routed netlist; top: 22 chains on a placed netlist | 8f51ed7, `make check-scan-lane`; `runs/own_checks.rst` |
| four-state reset simulation | no unknown control output after reset | pass on the synthesized netlists | `runs/own_checks.rst` |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | 436523c, `signoff run --only ... --record` |
| mutants, lane | 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | 436523c, `signoff run --only ... --record` |
| coverage | 90% of lines and branches | top 765 of 765 lines, 254 of 254 branches; lane 328 of 328 and 97 of 97 | 9584e7b, `make ci` |
| static IR | 1.0% lane, 1.5% top, 1% at the PLL pins | lane 0.65% (4.6 mV); top and PLL pins not run | 9584e7b, lane sign-off run 2 |
| flat timing across both levels | clean in both orientations | not run: the top's final stage and GDS are not finished | |
| lane power on the workload | (SRAMs at 2.5 mW each) | 51.7 mW, of which 45.0 mW the SRAMs | 9584e7b, lane sign-off run 2 |
| DRC and LVS, lane | clean | pass (DRC on 38 of 187 windows, stock-block rules not judged; LVS by tracing metal to cell pins) | 9584e7b, lane sign-off run 2 |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF OPEN, 24 checks pass, open: `routing`, `clocks`, `electrical`; top not run | 9584e7b, lane sign-off run 2 (`runs/bfp_lane_signoff_1.rst`) |

Figures from placement rest on ideal clocks and placement parasitics, and the top's on a lane abstract from the placed lane, so they are estimates. The SRAMs have a typical view only.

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
| `make top-gds` | the top to GDS: clock tree and routing against the lane views written after the lane's clock tree (`make lane-views-cts`), the lane's GDS merged in |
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

- Lane run 3 (SRAM clocks each on a buffer of their own, one-row gap between column SRAMs, `scan_out` port buffers, setup ECO) has no sign-off run yet. Lane run 2 was void: its SRAM clock pins were left unconnected, and sign-off caught it in the workload and equivalence checks (`runs/bfp_lane_route_2.rst`).
- The top's clock tree and routing used the lane views written after lane run 2's clock tree; the top must be rebuilt from its clock tree (`make top-gds`) against lane run 3. Its final stage ran without the setup ECO and the supply-via rule of `flow/bfp_top/final_eco.tcl`, and reads setup -59.0 ps and hold -11.7 ps. The top has no GDS, no sign-off run, no flat timing and no IR at the PLL pins (`runs/bfp_top_route_1.rst`).
- The PLL pin access and the core clock tree of the top are solved (`doc/pll_integration.rst`); the top needs 8,920 hold buffers, mostly on scan-in paths between gated and ungated trees, since the chains are stitched before the tree.
- `make signoff` has not been run end to end from a clean checkout.
- The NE and NW lane port registers are placed up to 164 um from their lane pins, where the plan has them beside the pins (`runs/bfp_top_place_2.rst`).
- Icarus cannot read the RTL's H3 table package, so the four-state reset simulation runs on the synthesized netlists, not on the RTL.
- The sign-off power figure counts the PLL twice, once from its Liberty and once as the locked 3 mW macro figure.
- A comment in `rtl/bfp_lane.sv` says `scan_mode` reaches the lane's flops once the chains are stitched; it does not, and the lane's configuration lists it as an unread input.
- Mutant survivors and their reasons are listed in `tb/README.rst`.
