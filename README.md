# Ditchling-BFP

Ditchling-BFP is the partitioned-hash Bloom filter prober of a storage scan offload chip. It takes up to two rows a cycle from the scan decoders on a 288-bit valid/ready stream, probes each row's 64-bit keys against up to `FILTER_SLOTS` pushed Bloom filters, and returns one keep bit a row, in row order, to the selection-vector writer. Four hardened probe lanes (`bfp_lane`), each holding a full replica of the filters in eight 256x64 SRAMs, do the probing. The top (`bfp_top`) deals the rows, reorders the verdicts, keeps the statistics that reorder and disable filters, carries the fabric's 544-bit bus through two stations, and holds the PLL that makes the 1.125 GHz core clock. The target is ASAP7 with OpenROAD-flow-scripts.

<img src="runs/release_1_4.png" width="360" alt="The subsystem from its merged GDS: four lanes with their own layout around the spine, PLL at the south end (release 1.4, make handoff-image)">

*The subsystem from its merged GDS (release 1.4, `make handoff-image` on the release build; generated, committed as `runs/release_1_4.png`): four lanes with their own layout around the spine, the PLL at the south end.*

Release 1.4 is signed off at both levels: `make signoff` from a clean checkout of commit f440c98 with an empty build folder, then again at da3b0c5 in the same build folder after a fix to the top's wire ECO, gave SIGNOFF PASS for `bfp_lane` and `bfp_top`, every own check passed, and `signoff run --release` passed at both levels with the lock and the record compared (section "Release", `runs/release_1_4.rst`). Against release 1.3 it restores full scan: the PLL lock enters the core through a plain `bfp_sync` again and also gates the core's release as it comes, so every functional flop is on a scan chain while a lock loss still holds the core reset before any clock edge (section "Release 1.4 against release 1.3"). Release 1.3 added spare cells to both levels, reset the disable threshold T to 48 instead of 65535, and mended the core reset against a PLL lock loss. What stays open is listed at the end and in the run records.

The RTL was frozen at commit 9584e7b, and since then it changes only with a reason from a report, a review or a failing test. Before release 1.2 it changed twice: in e5f39cd every assertion holds from the first reset on, since from a random start the checks fired on the state before the reset reached their blocks (reason: the top's gate-level simulation, 0 of 24 in top sign-off run 1; record `runs/rtl_random_start.rst`), and in 64afffe a wrong comment on `scan_mode` in `rtl/bfp_lane.sv` was corrected. Release 1.2 changed the design logic three times, release 1.3 twice and release 1.4 once, each with its reason:

| change | release, commit | reason | function held by |
|---|---|---|---|
| each bank's SRAM clocked through a clock gate of its own, enabled by the registered `reading \|\| writing` that drives the chip enable | 1.2, ff89daf | the SRAM clock pins were 23.96 mW of the lane's 51.80 mW, charged on every edge while each bank's chip enable is high in 10.5% to 11.4% of cycles (`runs/power_1_1.rst`) | bench at both levels; the enable cut to `reading` and to `writing` each fail all twelve bench runs on copies of the RTL (`runs/power_recovery_1.rst`) |
| the SRAM gate shut in reset (its reset input tied off) | 1.2, f9c6ee6 | the gates were open in 13.7% of cycles against a chip enable of 10.8%, the workload's reset cycles: 0.9 mW a lane (first build of ff89daf, `runs/power_recovery_1.rst`) | bench, gate-level simulation from random and all-ones starts |
| the distributor keeps its due row as the window number (4 bits, the low 6 always 0) | 1.2, ff89daf | the `rtl` check left `u_distributor.due_row[0:5]` to random runs at release 1.1 (`runs/rtl_proof_points.rst`) | bench; the top's `rtl` check proves every register (4,996 of 4,996) in releases 1.2 to 1.4; two assertions |
| T resets to 48 (`THRESHOLD_DEFAULT` in `rtl/bfp_pkg.sv`), so the disable rule acts from reset | 1.3, 1aa1222 | release 1.3's functional change, first made as a metal-only ECO on a development build (`runs/spares_eco_1.rst`) and now built into the layout | the case `threshold_reset` of the bench's `cases` run, which fails with the old reset value (it did on the base's netlists at 854fb77, `make eco-gatesim-on-base`) |
| the PLL lock enters the core through `bfp_reset_sync`, two flops whose asynchronous clear is the lock, in place of a `bfp_sync` | 1.3, 1aa1222 | a PLL clock stop in the last three core cycles of a release let the core leave reset, and `core_rst_n_out` rise, with the lock low (`runs/reset_lock_window.rst`) | the locked bench's `resets` run, which stops the PLL after each core edge of a release and fails on the RTL before the mend; `make check-reset-window`, which fails on it too |
| the PLL lock enters the core through the `bfp_sync` that it shares with `rst_n` again, and also gates the release as it comes, unsynchronized, in place of `bfp_reset_sync` | 1.4, b46e150 | `bfp_reset_sync`'s two flops had no scan twin in the kit, so they stood off the scan chains and the block was not full scan (release 1.3) | the locked bench's `resets` run and `make check-reset-window` as above (80 cases pass; the self-test fails); the scan shift check, which no longer counts any flop apart and, so written, fails on release 1.3's routed top (`runs/reset_lock_window.rst`, "Full scan again") |

The core reset places two requirements on the PLL, which its behavioral model carries: after its lock falls, the PLL's clock keeps running for at least eight core cycles before it stops (since release 1.3), and the lock, once fallen, stays low for at least three core cycles (since release 1.4) (*PLL integration*, section "Lock, reset and scan").

## Release 1.4 against release 1.3

- The core's lock synchronizer is a plain `bfp_sync` again, shared with `rst_n`, and `bfp_top_reset` ANDs the unsynchronized lock into its release condition (table above). A lock loss holds `reset_hold` with no clock edge, as the asynchronous clear of release 1.3 did; `core_rst_n_out`, `row_ready` and `verdict_valid` fall on the first core edge after the lock falls (the second inside that edge's setup window), the 16-cycle hold is kept, and `core_rst_n_out` rises 19 to 20 core cycles after lock and `rst_n` are both high. `rtl/bfp_reset_sync.sv` is gone.
- Every functional flop is a scan flop on a chain: the scan insertion and the scan shift check have no exception for the lock synchronizer any more, and the top has 23,066 flops on its 22 chains (the spare flops apart, as before).
- Through the gate the lock reaches 17 registers that take the core reset. The top's crossing entry for them is of scheme `other`, with its reason, and the PLL interface check accepts the lock into one first stage in each domain and, through logic, into those registers only. The block asks one more thing of the PLL: once its lock falls, it stays low for at least three core cycles (*PLL integration*, section "Lock, reset and scan").
- The first build of f440c98 failed only the top's `electrical` group: 16 multiplexer select pins on one net, driven by a BUFx16f repair buffer over 37 um of low metal, read 328.8 ps of slew at FF against 320, since the wire ECO's `repair_design` sizes on pin loads and had no larger driver. `flow/bfp_top/wire_eco.tcl` now gives such a net a second buffer for the farther half of its loads (da3b0c5); the build then ran again from the wire ECO on.

| figure | release 1.3 | release 1.4 |
|---|---|---|
| lane setup at SS and hold at FF, sign-off | +22.9 ps, +9.6 ps | +22.9 ps, +9.6 ps (the lane is unchanged) |
| top setup at SS and hold at FF, sign-off | +5.8 ps, +6.0 ps | +13.7 ps (`row_valid` into the west beat gate's enable), +6.2 ps |
| flat timing, worst setup and hold | +5.8 ps, +6.0 ps | +13.9 ps, +6.2 ps |
| lane power, top power (each lane at its own run), top's own share | 30.40, 147.03, 25.44 mW | 30.40, 146.84, 25.25 mW |
| top cells after synthesis / standard cells placed / hold buffers | 20,289 / 35,758 / 2,823 | 20,342 / 35,675 / 2,791 |
| static IR, top, VDD and VSS | 0.837% and 1.047% | 0.811% and 1.057% |
| SLVT share of cells, lane / top | 10.7% / 7.2% | 10.7% / 8.3% |
| scan flops on the chains, lane / top | 4,529 / 23,064, two lock synchronizer flops off the chains | 4,529 / 23,066, none off the chains (spare flops apart) |

## Release 1.3 against release 1.2

- Spares (`flow/common/spares.tcl`, *Ditchling-BFP plan*, section "Spare cells and metal-only ECOs"): clusters of 20 cells, each holding two drives of inverter and buffer, NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, XNOR2, both tie cells and a scan flop; 240 in the lane (12 clusters) and 200 at the top (10 clusters), placed so that every register of the control units has a whole cluster within 30 um (lane) or 45 um (top). In the release build the farthest control register is 25.1 um (lane) and 37.1 um (top) from a whole cluster, and `make handoff` lists the spares per level.
- T's reset value and the core reset's mend are in the RTL (table above). The metal-only ECO stage that first made the T change on a development build stays in the tree but outside the build and CI, and runs at 854fb77 (`eco/README.rst`, `runs/spares_eco_1.rst`); `make signoff` no longer has an ECO phase.
- The core's lock synchronizer had two flops with an asynchronous clear. The kit has no scan flop with one, so they were the design's only flops off the scan chains (the scan checks counted them apart); release 1.4 replaces them (section "Release 1.4 against release 1.3").
- The top's global placement runs without the routability mode (9ef80fe): with the new netlist that mode diverged (GPL-0307) on a congestion estimate that stays above its target from the bus wires through the spine (`runs/release_1_3.rst`). The top then routed with no global route overflow and no router violation, but its setup slack fell from +36.9 to +5.8 ps, on a path from the distributor to the SE lane port.
- The locked top limits changed: the PLL's 3 mW is now booked by its own Liberty view only, which takes about 3 mW off the top's figure.
- The testbench is the locked one, whose `rst_n` pulses are at the four-cycle minimum of 3.556 ns and whose `resets` run stops the PLL after each core edge of a release; `make check-reset` also pulses `rst_n` for 3.556 ns.

| figure | release 1.2 | release 1.3 |
|---|---|---|
| lane setup at SS and hold at FF, sign-off | +16.0 ps, +6.7 ps | +22.9 ps (`u_grant.bank_request[54]` into `[127]`), +9.6 ps (`scan_in[3]`) |
| top setup at SS and hold at FF, sign-off | +36.9 ps, +6.6 ps | +5.8 ps, +6.0 ps |
| flat timing, worst setup and hold | +15.5 ps, +6.6 ps | +5.8 ps, +6.0 ps |
| lane power, top power (each lane at its own run), top's own share | 30.39, 150.14, 28.58 mW (the PLL's 3 mW counted twice) | 30.40, 147.03, 25.44 mW |
| lane cells after synthesis / placed | 23,129 / 28,697 (final netlist) | 23,129 / 28,941 (sign-off's placed count) |
| top cells after synthesis | 20,255 | 20,289 |
| static IR, lane / top, VDD and VSS | 0.642% and 0.445% / 0.774% and 0.942% | 0.561% and 0.543% / 0.837% and 1.047% |
| SLVT share of cells, lane / top | 10.7% / 7.6% | 10.7% / 7.2% |
| scan flops on the chains, lane / top | 4,529 / 23,066 | 4,529 / 23,064 (two lock synchronizer flops off the chains, spare flops apart) |

## Release

| | release 1.4 | release 1.3 | release 1.2 |
|---|---|---|---|
| commit | f440c98 built from a clean checkout; da3b0c5 (the top's wire ECO) rebuilt from the wire ECO on in the same build folder; 6e990bf adds the build's `runs/signoff.csv` on top of 408b91b (documents only after da3b0c5) and is the hand-off's commit | 9ef80fe, built; 2d3296c adds the build's `runs/signoff.csv` and is the hand-off's commit | f9c6ee6, built; 4b7de9e adds the build's `runs/signoff.csv` |
| build | `make signoff SIGNOFF_ARGS=--record` from a clean clone of f440c98 with an empty build folder and no lock beside it: 2 h 29 min on a 15-core machine, every check passing but the top's `electrical` group; then the same at da3b0c5 in that folder, where every stage up to routing was current by content: 1 h 6 min (`runs/release_1_4.rst`) | the same from a clean clone, one pass, 2 h 16 min (`runs/release_1_3.rst`) | the same, 2 h 31 min (`runs/release_1_2.rst`) |
| `bfp_lane` | SIGNOFF PASS, 27 groups in the build (lock not beside it, figures recorded); setup +22.9 ps, hold +9.6 ps, 30.40 mW. `signoff run --release -j 4`: SIGNOFF PASS, 29 groups, lock and record compared, report marked release | SIGNOFF PASS, 27 groups; setup +22.9 ps, hold +9.6 ps, 30.40 mW; `--release` SIGNOFF PASS, 29 groups | SIGNOFF PASS, 27 groups; setup +16.0 ps, hold +6.7 ps, 30.39 mW; `--release` SIGNOFF PASS, 29 groups |
| `bfp_top` | SIGNOFF PASS, 28 groups in the build at da3b0c5; setup +13.7 ps, hold +6.2 ps, 146.84 mW. `signoff run --release -j 8`: SIGNOFF PASS, 30 groups, lock and record compared, report marked release | SIGNOFF PASS, 28 groups; setup +5.8 ps, hold +6.0 ps, 147.03 mW; `--release` SIGNOFF PASS, 30 groups | SIGNOFF PASS, 28 groups; setup +36.9 ps, hold +6.6 ps, 150.14 mW; `--release` SIGNOFF PASS, 30 groups |
| own checks | all pass: flat timing, scan (lane and top) with no flop kept apart but the spares, four-state reset at `rst_n` of 3.556 ns, core reset window and its self-test, SLVT (lane and top), selectivity loop with the grant order check, both floorplans, PLL keep-out, PLL IR, PLL interface with the release gate rule, IR sum, spare lists | all pass | all pass |
| hand-off | `make handoff` at 6e990bf in the build's checkout, `build/handoff` with its `MANIFEST` (29 files, both levels SIGNED OFF, "clean tree", no reference register chosen otherwise than sign-off; the read-back at SS gives sign-off's slacks to the digit) | `make handoff` at 2d3296c, 29 files, "clean tree" | `make handoff` at 4b7de9e, 27 files, "clean tree" |

Release 1.1 (8049e98) is recorded in `runs/release_1_1.rst` and release 1.0 (d76b273) in `runs/release_1.rst`.

Build time by step, from `build/build_times.tsv` (minutes; the lane and the top run side by side where their inputs allow; release 1.4's wire ECO and later steps are those of the second pass, at da3b0c5, with the first pass's beside them):

| step | lane 1.4 | top 1.4 | lane 1.3 | top 1.3 |
|---|---|---|---|---|
| synthesis, plan, floorplan | 2.1 | 2.0 | 2.1 | 2.1 |
| placement | 4.3 | 5.9 (on the placed lane's views) | 3.8 | 6.4 |
| clock tree | 3.2 | 6.0 | 3.2 | 5.9 |
| global route | 4.3 | 8.4 | 4.8 | 8.6 |
| detailed route | 24.2 | 26.5 | 25.2 | 23.9 |
| wire ECO | | 25.5 (first pass 21.9) | | 18.6 |
| final stage and GDS | 3.6 | 7.2 (first pass 7.7) | 3.8 | 6.2 |
| views | 1.4 | | 1.4 | |
| sign-off | 10.7 (13.7 in the second pass) | 23.1 (first pass 25.0) | 10.2 | 20.3 |
| own checks and hand-off | | 9.7 after both sign-off runs (first pass 10.1) | | 8.1 |
| whole build | | 2 h 29 min and 1 h 6 min | | 2 h 16 min |

Open in release 1.4, none of which fails a check: the full-scan reset relies on two requirements on the analog PLL (eight clock edges after its lock falls, and a lock that stays low for at least three core cycles), which only the behavioral model shows; the lane's control mutants are 16 of 20, one short of release 1.1's 17 because release 1.2's RTL change draws a mutant that changes only power; `retire_above[14]` is a mutant survivor that no check catches, since the result order is free. Section "Open items" has the rest.

## Release 1.2 against release 1.1

Release 1.2 is a power recovery on the workload that sign-off runs (`tests/cases` and the testbench as in release 1.1, `FILTER_SLOTS` = 7). `scripts/power_table.py` (`make report-power`) splits a sign-off run's power by kind, by unit and by clock gate and reconciles it to sign-off's own figures; its tables of both releases are in `runs/power_1_1.rst` and `runs/power_1_2.rst`, and each attempt has its record (`runs/power_recovery_1.rst`). The flow changes that came with the RTL: the SRAM gate at the x4 drive and a stop if an SRAM is not below its own gate, each clock gate's enable driver beside its gate, and the lane outline fixed at release 1.1's 100.332 um width. Release 1.1's changes against release 1.0 are in `runs/release_1_1.rst`, section "Against release 1.0".

Power by kind, from each release build's sign-off runs (mW; register clock pins are an estimate, see `runs/power_1_1.rst`):

| kind | lane 1.1 | lane 1.2 | top 1.1 | top 1.2 |
|---|---|---|---|---|
| SRAM clock pins | 23.96 | 2.63 | | |
| SRAM fixed count (2.5 mW each, the specification's) | 20.00 | 20.00 | | |
| SRAM leakage and access | 1.07 | 1.06 | | |
| clock tree (gates, buffers) | 2.45 | 2.35 | 4.73 | 4.71 |
| register clock pins | 1.67 | 1.67 | 4.75 | 4.74 |
| register data | 0.66 | 0.65 | 2.54 | 2.86 |
| combinational logic | 1.43 | 1.44 | 2.38 | 2.49 |
| hold buffers | 0.15 | 0.18 | 1.21 | 0.89 |
| other flow buffers | 0.41 | 0.42 | 7.05 | 6.89 |
| PLL (its Liberty and the fixed 3 mW) | | | 6.00 | 6.00 |
| four lanes at their own run | | | 207.21 | 121.57 |
| total | 51.80 | 30.39 | 235.85 | 150.14 |
| top's own share (total less four lanes) | | | 28.65 | 28.58 |

By unit, the lane's eight bank units fell from 46.65 to 25.16 mW, their SRAMs from 45.03 to 23.69 mW. The row contexts (1.91 mW, release 1.1: 1.80), the grant (1.18, 1.27) and the configuration unit (0.60, 0.61) are the largest of the rest (tables in `runs/power_1_2.rst`). At the top the units moved by 0.2 mW or less: station 2 with the bus buffers it drives 6.65 mW (release 1.1: 6.67), the lane ports 5.05 (4.99), the reorder buffer 2.73 (2.69), station 1 2.59 (2.49), the distributor 2.26 (2.20), the west ports 1.77 (1.97) and the statistics 1.00 (0.94).

The SRAM gates are open in 10.6% to 11.5% of the cycles, each within 0.1 points of its bank's chip enable share; the bank address, read and read-data gates in 12.4% to 14.2%, the row context gates in 2.7% to 7.4% and the row input gate in 44.5%, as in release 1.1. At the top the gates are open as in release 1.1: the west beat gate in 91.0%, the lane row gates in 41.6% to 44.5%, the distributor entries in 24.8% and the lane configuration gates in 10.3%. The lane's 861 registers behind no gate (row contexts 352, grant 331, probe ports 90) draw 1.20 mW at their clock pins, as before.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| lane setup at SS, sign-off | +27.6 ps | +16.0 ps (`g_context[5].u_context.sampled` into `u_grant.context_mask[117]`) |
| lane hold at FF, sign-off | +1.5 ps (`scan_in[0]`) | +6.7 ps (`scan_in[0]`) |
| top setup at SS and hold at FF, sign-off | +21.9 ps, +6.2 ps | +36.9 ps, +6.6 ps |
| flat timing, worst setup and hold | +21.9 ps, +6.2 ps | +15.5 ps, +6.6 ps |
| lane clock skew over all sinks, SS / FF (`make report-lane-clock-groups`) | 115.1 / 71.5 ps (the SRAMs on buffers of their own, 211.4 ps at SS) | 74.5 / 45.7 ps (SRAM gates' group 262.2 ps mean at SS, all sinks 273.6 ps) |
| SLVT share of cells, lane / top | 9.75% / 5.60% | 10.7% / 7.6% |
| lane cells after synthesis / in the final netlist | 22,949 / 28,553 | 23,129 / 28,697 |
| top cells after synthesis / placed | 20,235 / 36,251 | 20,255 / 35,958 |
| hold buffers, lane / top | 4,578 / 3,099 | 4,637 / 2,738 |
| lane die, starting utilization | 17,094 um2, 51.9% | 17,094 um2, 52.2% (width fixed) |

## Targets and measured results

Each figure names the commit it was measured at and the run that made it; release 1.2's figure stands beside where it differs. Run records are in `runs/`; "not run" means no figure exists yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained throughput (`bench_rows_per_cycle`) | at least 2.0 rows a cycle | 2.0 at both levels (releases 1.3 to 1.0: 2.0) | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| selectivity loop, every lane | at most 14 cycles | 13 with the result queue full, 11 with every context on one bank, 12 with every context on one bank as the window ends, 11 in the two grant order scenarios; the bank grant's rotating priority and the first grant under a new order hold in all five; releases 1.3 to 1.0 the same | f440c98 and da3b0c5, release 1.4 build, `make check-loop` |
| size | about 104,000 cells | 101,929 logic cells (110,131 with buffers and ties) at `FILTER_SLOTS` = 7; sign-off counts 104,819 cells over both levels, buffers and ties aside, lanes included (release 1.3: 104,755) | a56c8e1, flow synthesis, `runs/filter_slots.rst`; f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| lane cells | 44,000 at most (locked) | 23,129 after synthesis (sign-off's count); 28,941 placed, as sign-off counts them (release 1.3 the same) | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| top cells | 32,000 at most (locked) | 20,342 after synthesis (sign-off's count); 35,675 standard cells placed (taps and buffers in, fill and decaps out), of which 2,791 hold buffers (release 1.3: 20,289, 35,758 and 2,823) | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build, `make check-top-floorplan`; hold buffers counted by instance name in the final netlist |
| lane starting utilization | 52% | 52.1% at the outline fixed since release 1.1 (release 1.2: 52.2%) | f440c98 and da3b0c5, release 1.4 build, `make lane-check-floorplan` |
| lane outline | from 52%; at most 17,110 um2 (locked goal) | 100.332 x 170.370 um die (17,094 um2), core 100.332 x 169.290 um, as releases 1.3 to 1.1 | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build (goals pass), `make lane-check-floorplan` |
| die outline and aspect | 1.3 to 1.4; at most 110,200 um2 (locked goal) | 290.790 x 378.810 um, 110,154 um2, aspect 1.303, as releases 1.3 to 1.1 | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build (goals pass), `make check-top-floorplan` |
| plain channel between lanes | at most 12 um | 11.838 um | f440c98 and da3b0c5, release 1.4 build, `make check-top-floorplan` |
| lane port registers beside their lane | 30 um at most from the lane pin | largest 25.4, 23.3, 20.5 and 21.8 um (NW, NE, SW, SE; the first three through logic, to `cfg_credit`, `result_valid` and `row_credit`), means through buffers 6.6, 8.2, 6.3 and 6.6 um (release 1.3: largest 23.1, 24.2, 17.8 and 18.3 um) | f440c98 and da3b0c5, release 1.4 build, `make check-top-floorplan` on the final database |
| placed setup WNS at SS | at least -44 ps | top +63.6 ps, lane +25.2 ps, TNS 0 at both | 4479daf and 33a54b3, flow reports, `runs/bfp_top_route_1.rst` |
| routed setup and hold, flow's final report | no negative slack | lane setup +22.93 ps, hold +8.74 ps; top setup +14.08 ps at SS, hold +6.23 ps at FF (release 1.3: lane the same, top +5.81 and +6.01 ps) | f440c98 and da3b0c5, release 1.4 build, final stages (`runs/release_1_4.rst`) |
| lane setup and hold, SS and FF, `func` and `scan`, extracted | no negative slack | setup +22.9 ps at SS (`u_grant.bank_request[54]` into `u_grant.bank_request[127]`); hold +9.6 ps at FF (the `scan_in[3]` input port path); release 1.3 the same | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| top setup and hold, views of the lanes | no negative slack | setup +13.7 ps at SS (`row_valid` into the enable of the west beat gate, `u_west_io.u_beat_gate.u_icg/ENA`), hold +6.2 ps at FF (`u_west_io.beat_data[238]` into `u_distributor.g_entry[1].data[238]`); release 1.3: +5.8 and +6.0 ps | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| flat timing across both levels, SS and FF, `func` and `scan` | clean in both orientations | pass: setup worst +13.9 ps (SS `func`, the top path above; inside a lane +22.9 ps); hold worst +6.2 ps (FF `func` and `scan`, the top path above), +18.7 ps at SS; lane copies at their pins at least 91.7 ps of setup (MY) and 17.9 ps of hold (R0); west input ports hold +19.7 ps (`func`) and +14.3 ps (`scan`) at FF; release 1.3: +5.8 and +6.0 ps | f440c98 and da3b0c5, release 1.4 build, `make check-flat` |
| forwarded clock `core_clk_out` | edge leaves the pin within 30 ps of the mean register arrival | -5.9 ps at SS, 12.8 ps at FF from the top registers' mean (release 1.3: 2.2 and 5.8 ps) | f440c98 and da3b0c5, release 1.4 build, `make check-flat` |
| routing and DRC | clean | lane and top: routing pass, 0 router violations; DRC pass at both (markers of rules that stock blocks break too are not judged) | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| LVS | clean | lane pass; top pass (traced metal to cell pins; the kit has no LVS deck) | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| lane clock | slew 60 ps at TT, port skew 44.4 ps | slew 35.0 ps; port skew 30.3 ps at SS, 0 of 985 port registers over (release 1.3 the same) | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| top clocks | as locked | all 22 items pass; slew 38.3 ps at TT | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| electrical (slew, capacitance, fanout) | as locked | pass at both levels (lane worst slew 233 ps at SS against 320; top 13 of 13 items, worst slew 278.7 ps at SS and 276.9 ps at FF); the first pass at f440c98 failed the top's group with 16 pins over at FF, up to 328.8 ps, mended by da3b0c5 | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build; first pass: the top sign-off run of the first pass (`runs/release_1_4.rst`) |
| SLVT share | at most 35% of cells | lane 10.7% of cells (8.1% of area), top 8.3% (6.5%), final netlists (release 1.3: 10.7% and 7.2%) | f440c98 and da3b0c5, release 1.4 build, `make check-vt-lane`, `make check-vt-top` |
| scan shift, every chain (DR-5) | every chain shifts | lane: 4 chains, 4,529 flops, pass; top: 22 chains through the lanes, 23,066 flops, pass | f440c98 and da3b0c5, release 1.4 build, `make check-scan-lane`, `make check-scan-top` |
| full scan | full scan and clock gating throughout | every functional flop is a scan flop on a chain: lane 4,529 of 4,529, top 23,066 of 23,066; the only flops off the chains are the unused spare flops (12 in the lane, 58 at the top), which hold no function; release 1.3 kept the two lock synchronizer flops off the chains | f440c98 and da3b0c5, release 1.4 build, `make check-scan-lane`, `make check-scan-top` |
| four-state reset simulation | no unknown control output after reset, each reset at its minimum length | pass on the synthesized netlists, `rst_n` at 3.556 ns (four core cycles), `ref_rst_n` at 24 ns, `fab_rst_n` at 3 ns | f440c98 and da3b0c5, release 1.4 build, `make check-reset` |
| gate-level simulation | bench passes on the netlists | lane and top 24 of 24, from three random starts and from all ones, with the bench's lock check | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 (releases 1.3 to 1.1 the same) | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| mutants, lane | 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 (release 1.1: 17 of 20; the control survivor added in release 1.2 changes only power, `tb/README.rst`) | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| coverage | 90% of lines and branches | top 801 of 801 lines, 272 of 272 branches (release 1.3: 808 and 274, with `bfp_reset_sync`); lane 348 of 348 and 107 of 107 | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| static IR | 1.0% lane, 1.5% top, 1% at the PLL pins | lane 0.561% VDD, 0.543% VSS; top 0.811% VDD, 1.057% VSS with each lane loaded at its own sign-off power; PLL pins 0.134% VDD, 0.381% VSS (release 1.3: top 0.837% and 1.047%, the rest the same) | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build, `make check-pll-ir` |
| static IR, both levels summed per rail | 2.5% | VDD 1.371% (lane 0.561% + top 0.811%), VSS 1.600% (0.543% + 1.057%); release 1.3: 1.399% and 1.590% | f440c98 and da3b0c5, release 1.4 build, `make check-ir-summary` |
| PLL keep-out | 5 um cell halo, no top signal or clock wire over the PLL on M1 to M7 | nearest cell 5.028 um from the body (release 1.3: 5.040 um); supply only as M8 and M9 straps and M7-to-M8 vias onto its own stripes | f440c98 and da3b0c5, release 1.4 build, `make check-pll-keepout` |
| PLL control window and `pll_*` ports, SS and FF, extracted | 150 ps setup and hold against `ref_clk`; 40% of the reference period outside | control pins: worst setup slack 3420.5 ps (SS), hold 3899.2 ps (FF); ports: worst setup slack 4448.1 ps (SS, `pll_bandwidth[0]`), hold 12.8 ps (FF, `pll_bandwidth[0]`); `lock` reaches the first stage of one `bfp_sync` on each of `ref_clk` and `core_clk`, and one AND3 input, through which it reaches the 17 registers that take the core reset on `core_clk` and nothing else | f440c98 and da3b0c5, release 1.4 build, `make check-pll-interface` with the top sign-off run's parasitics |
| reset held until lock, lock loss | core reset until lock; a lock loss resets the core and drops `core_rst_n_out` | every rise of `core_rst_n_out` in every bench run checked against the lock: 78 rises in the twelve runs (53 in `resets`, which stops the PLL after each core edge of a release, 5 in `pll`, 5 in `resets_alone`), none with the lock low, the earliest 20 core cycles after lock, against 16; three PLL drops in traffic in `pll`, each a core reset; the core reset block with the PLL stopped after each of 40 core edges at two phases, 80 cases, none out of reset with the lock low | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build (bench, gatesim); f440c98 and da3b0c5, release 1.4 build, `make check-reset-window` |
| CI time | toward 20 minutes | `.ci/run` from an empty build folder and `HOME`: 562 s at 545c00d on an otherwise idle machine, 603 s at f440c98 at the lowest priority beside the release build, exit 0 both | `.ci/run` at 545c00d and f440c98 |
| power on the workload | (SRAMs at 2.5 mW each) | lane 30.40 mW (release 1.3 the same); top 146.84 mW, each lane counted at its own run's figure (release 1.3: 147.03 mW), its own share 25.25 mW | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build |
| sign-off | SIGNOFF PASS at every level | lane and top SIGNOFF PASS, and PASS with `--release` at both (releases 1.3 to 1.0: PASS) | f440c98 and da3b0c5, release 1.4: lane and top sign-off runs of the release build, `--release` runs (`runs/release_1_4.rst`) |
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

It runs the model's unit tests and the case regeneration check, the core reset check against a PLL lock loss with its self-test, the PLL view check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, synthesis, floorplan and placement of `bfp_lane` with its constraint, macro and supply checks and the floorplan and scan target check, and `signoff run --early` on the placed lane and on the top's netlist. The parts run as five parallel make jobs, each at a fixed thread count, so that together they fit the CI machine's 15 cores: the lane flow at its own 8 threads, the function runs at 4 (top) and 3 (lane), and the early runs at 3 (lane) and 6 (top). Every part runs even when another fails, and the command fails if any part failed. The longest chain is the lane's placement, the top's netlist and the top's early run. From an empty build folder `.ci/run` took 1,192 s (19.9 min) at commit 15a2d96's `mk/ci.mk` on a 15-core machine that other flow runs loaded to a mean load average of 12.6, the CI run of the landing of a9c67b7 took 1,119 s (18.7 min), and `.ci/run` at 1adc96b took 883 s on the same machine with nothing else running; before the parallel parts a landing took 1,955 s. `.ci/run` installs pytest and calls it.

## Other targets

| target | what it does |
|---|---|
| `make place` | both levels to placement from a clean checkout |
| `make lane-gds lane-views` | the lane to GDS, and its LEF abstract and Liberty at SS, TT and FF, each corner in a session of its own |
| `make top-gds` | the top to GDS: clock tree and routing against the routed lane's views (`make lane-views`), the lane's GDS merged in |
| `make signoff` | both levels to GDS, `signoff run` on each, the own checks and the hand-off views in `build/handoff` |
| `make check-scan-lane`, `check-scan-top` | scan shift simulation through every chain of a level's final netlist |
| `make check-reset` | four-state reset simulation in Icarus |
| `make check-reset-window`, `check-reset-window-self-test` | the core reset against a PLL lock loss after each of the first 40 core edges of a release, with the PLL's clock running eight edges after its lock falls, `bfp_top_reset` with the west output register in Icarus; the self-test, a PLL that stops its clock with its lock, must fail |
| `make check-vt-lane`, `check-vt-top` | SLVT share of the cells |
| `make check-flat`, `check-pll-ir` | flat timing across both levels at SS and FF in both modes, the top's port budgets counted from the registers that the top's own timing chooses (a session of the top alone first), with the worst paths through each lane copy's pins and from the west input ports; and the drop at the PLL's supply pins |
| `make lane-check-floorplan`, `check-top-floorplan` | the floorplan rules of each level |
| `make report-lane-ports` | distance from each lane copy's port registers to their lane pins |
| `make report-clock-groups` | the routed top's clock groups at SS and FF, worst cross-group paths with their common-path credit, the forwarded clock at buffer and pin, the hold buffers by endpoint kind and cause, each clock's tree (sinks, insertion delay, skew, cells, wire, levels), where each core clock group leaves the ungated tree, the bus stations against their pins, and the power of the trees and hold buffers; `CLOCK_GROUPS_STAGE=cts` or `grt` reads the clock tree or global route database with estimated parasitics |
| `python3 scripts/hold_gap.py` | hold at FF from the clock tree estimate to the extracted parasitics, by kind of endpoint |
| `make check-pll-keepout`, `check-pll-interface` | the PLL's cell halo and the wiring over it on the routed top; the PLL control window against `ref_clk`, the `pll_*` port budgets, and where `lock` goes (one synchronizer first stage in each domain, and through the release gate only registers that take the core reset), at SS and FF with the sign-off run's parasitics |
| `make check-ir-summary` | the lane's and the top's static drop summed per rail against 2.5% |
| `make report-power`, `report-power-self-test` | the power of each sign-off run by kind, by unit and by clock gate, reconciled to sign-off's figures (`scripts/power_table.py`, into `build/power`), and the table against planted bad runs |
| `make report-lane-clock-groups` | the clock arrival of the lane's gated groups and its hold buffers on the lane sign-off run, at SS and FF |
| `make handoff`, `handoff-views`, `handoff-image` | the hand-off views under `build/handoff` with their `MANIFEST` (`handoff-views` from an existing build, without the flow's stages), and the picture of the merged GDS |
| `make spare-list-self-test` | the spare list's distance rule against a planted 1 um limit |
| `make check-self-tests`, `check-flat-self-test`, `check-pll-ir-self-test`, `check-top-floorplan-self-test`, `check-pll-keepout-self-test`, `check-pll-interface-self-test`, `check-ir-summary-self-test` | each own check against planted faults |

The metal-only ECO stage of release 1.3's development build (`make eco-source`, `eco-full`, `signoff-eco` and their checks, `flow/bfp_top/eco.mk`, `mk/eco.mk`, `eco/README.rst`) stays in the tree, but the Makefile no longer includes it, since release 1.3's change is now built into the layout: it runs at commit 854fb77.

Every stage restarts only when the content of its inputs changed. The `build/` folder holds every product and is never committed. `signoff` judges every level; the own checks cover what it does not measure.

## Open items

Nothing fails in release 1.4's sign-off runs, and `tb/pending` and `signoff/pending` are empty. These are the known weaknesses, each with its figure and run.

- The top's setup slack is +13.7 ps at SS in release 1.4 (release 1.3: +5.8 ps, release 1.2: +36.9 ps), now on the `row_valid` input into the west beat gate's enable; the distributor-to-SE-lane-port path of release 1.3 is at +15.3 ps in flat timing. The top's global placement still runs without the routability mode, and the placements of releases 1.2 to 1.4 were not compared, so what moved the slack between them is not shown. The top has 2,791 hold buffers (release 1.3: 2,823, release 1.2: 2,738) and a VSS drop of 1.057% (release 1.3: 1.047%, release 1.2: 0.942%); neither was read further.
- The core reset against a PLL lock loss rests on two requirements on the PLL (*PLL integration*, section "Lock, reset and scan"): its clock keeps running for at least eight core cycles after its lock falls, and its lock, once fallen, stays low for at least three core cycles. The behavioral model meets both; the analog PLL must. The block needs two of the eight cycles (`make check-reset-window` passes with a stop after one edge, in a simulation without cell delays). The three-cycle low time comes from reasoning about the unsynchronized lock behind the release gate, where a register that takes the fall inside its setup window may resolve either way: no simulation here has delays or metastability, and no bench drives a shorter lock pulse, which the model cannot make (`runs/reset_lock_window.rst`, "Full scan again").
- The metal-only ECO stage runs at 854fb77 and no longer in this tree's build (`eco/README.rst`). It maps a change only where each changed register's new input is one AND2 or OR2 of its old input and one signal of its cone; it stops on anything else, on a change at a clock gate, macro input or port, and on a cluster more than 80 um away. It works on the top's database only, so the lane's 240 spares have no stage that uses them. The spare inverter path, the reuse guard for a second ECO and macro bus pins as signals were read, not exercised (design review rows SE-6 to SE-8, SE-10).

- The lane's control mutants are 16 of 20 in releases 1.2 to 1.4, against 17 in release 1.1 and the 17 asked of release 1.2. Release 1.2's RTL change draws a new control mutant, the bank address gate's enable stuck at 1, which changes only power: the address register then loads in idle cycles, and the SRAM samples the address only at the edges its own gate lets through, which follow a load (`tb/README.rst`, with a bench run on a copy of the RTL in which every bank carries it). No test at the top's ports can catch it, so the shortfall stays with that cause. The top's runs catch 29 of 30 and 18 of 20, as before.
- Items of 0.5 mW or more that stay in the lane and at the top, with their reasons, are in `runs/power_1_2.rst`. The largest recoverable one is the lane's 861 registers behind no gate (row contexts, grant, probe ports), 1.20 mW at their clock pins, whose gating needs new enables in the grant and the contexts; at the top, 1,633 core registers behind no gate (the reorder buffer 856) take 2.28 mW at theirs. Neither was attempted in release 1.2.
- The power table's split of a register's internal power into its clock pin and the rest is an estimate from the run's own quiet registers, not from the Liberty, and the timer leaves out the internal energy that the SRAM's Liberty gives inside its bus pins (about 0.04 mW a SRAM by the Liberty and the workload's activity), which no figure holds (`runs/power_1_1.rst`, "Method and limits").
- The top's core clock tree has a shared trunk since release 1.1. Its credit holds after routing, its group balance less so: the gated groups' means spread from 379.6 to 416.5 ps at SS on the release 1.2 build (release 1.1: 394.5 to 443.2 ps), since the gated groups' branches and subtrees route slower than the clock tree stage estimates them (`runs/bfp_top_trees_2.rst`), and no single clock wire RC fits both the trunk and the builder's subtrees.
- Release 1.4 has 2,791 hold buffers at the top, counted by name in the final netlist (`make report-clock-groups`, which splits them by endpoint kind, was not run on this build); release 1.3 had 2,823 (bus inputs 854, west inputs 839, scan shift 831, functional 290, other inputs 9), release 1.2 2,738, against release 1.1's 3,099 and that job's goal of 2,000, which stays missed (`runs/release_1_2.rst`, `runs/release_1_3.rst`). The bus and west input budgets count from a register's clock arrival with no common-path credit, so the derate acts on the whole latency, and scan hops between leaf nets carry the flow's 26 ps margin.
- The top's worst hold is +6.2 ps at FF in sign-off and in flat timing, on a path between the west beat registers and a distributor entry; the west input ports hold at FF by +19.7 ps in mode `func` and +14.3 ps in mode `scan` in flat timing. The lane's worst hold in sign-off is +9.6 ps at FF on the `scan_in[3]` input port path. The PLL control ports hold by 12.8 ps at FF (`pll_bandwidth[0]`, PLL interface check).
- Our own timing sessions in mode `scan` (`make report-clock-groups`, the hand-off's read-back) do not time registers behind a clock gate, since OpenSTA passes no edge through a gate whose enable the scan constraints hold at 1. Sign-off and flat timing time them. Our own session on the lane's sign-off database reads the worst input port hold at 14.7 ps where sign-off reads 6.7 ps, so it does not read input ports as sign-off does; its SRAM input figure is a register-to-macro path, which the port constraints do not touch.
- Flat timing takes the top's port-budget reference registers from a session of the top alone, one corner at a time, so its choice can differ from top sign-off's. In release 1.4 both read +6.2 ps on the worst hold path.
- Mutant survivors (`tb/README.rst`): the sign-off mutant runs leave 1 of 30 and 2 of 20 at the top and 4 and 4 at the lane. The selectivity loop bench's grant order check catches five of the six that move only the cycle of verdict beats, replayed by hand on copies of the RTL. `retire_above[14]` is caught by no check, because the specification lets results leave a lane in any order. Five more change nothing at the top's ports, with the argument written for each.
- The wire ECO's `repair_design` runs without estimated parasitics (`EST-0027`) and sizes on pin loads, so a net whose wire alone passes the slew bound stays over it when its driver has no larger size; since da3b0c5 such a net gets a second buffer for its far loads, which release 1.4's build used once (32 of 64 loads). Its detailed route works over the whole die: 25.5 minutes on the release 1.4 build (round 1: 28 cells added or resized, the split buffer among them; round 2 found only the lanes' constant `scan_mode` pins), 18.6 minutes on release 1.3's, 42.9 minutes in two rounds on release 1.2's, with one detailed route stopped on DRT-1231 at a scan input pin that no edit touched; its first round reroutes every scan enable net, because the router finds no access point at some scan enable pins. The lanes' `scan_mode` inputs stay over its bound in every round, since the constraints hold them constant and neither the repair nor sign-off acts on them.
- The top's Liberty model in the hand-off has no arcs on the ports of the core clock domain, since `core_clk` starts at the PLL inside the block (*Chip integration*, section "Estimates and approximations", says how the chip times that interface instead).
- Icarus cannot read the RTL's H3 table package, so the four-state reset simulation runs on the synthesized netlists.
- The SRAMs have a typical view only, and sign-off's IR run loads each SRAM and the PLL with their Liberty power plus the specification's figure, so SS and FF timing through the SRAMs are estimates and the drops lean high. The PLL counts 6.0 mW in the top's power for the same reason.
