# Ditchling-BFP

Ditchling-BFP is the partitioned-hash Bloom filter prober of a storage scan offload chip. It takes up to two rows a cycle from the scan decoders on a 288-bit valid/ready stream, probes each row's 64-bit keys against up to `FILTER_SLOTS` pushed Bloom filters, and returns one keep bit a row, in row order, to the selection-vector writer. Four hardened probe lanes (`bfp_lane`), each holding a full replica of the filters in eight 256x64 SRAMs, do the probing. The top (`bfp_top`) deals the rows, reorders the verdicts, keeps the statistics that reorder and disable filters, carries the fabric's 544-bit bus through two stations, and holds the PLL that makes the 1.125 GHz core clock. The target is ASAP7 with OpenROAD-flow-scripts.

<img src="runs/release_1_2.png" width="360" alt="The subsystem from its merged GDS: four lanes with their own layout around the spine, PLL at the south end (release 1.2, make handoff-image)">

*The subsystem from its merged GDS (release 1.2, `make handoff-image` on the release build; generated, committed as `runs/release_1_2.png`): four lanes with their own layout around the spine, the PLL at the south end.*

Release 1.2 is signed off at both levels: `make signoff` from a clean checkout of commit f9c6ee6 with an empty build folder gave SIGNOFF PASS for `bfp_lane` and `bfp_top` in one pass of 2 h 31 min, every own check passed, and `signoff run --release` passed at both levels with the lock compared (section "Release", `runs/release_1_2.rst`). It recovers power on the workload of release 1.1 (8049e98), with the same outline rules, constraints, period and targets: each SRAM is now clocked only in the cycles that read or write it, which takes the lane from 51.80 to 30.39 mW and the top from 235.85 to 150.14 mW (section "Release 1.2 against release 1.1"). What stays open is listed at the end and in the run records.

The RTL was frozen at commit 9584e7b, and since then it changes only with a reason from a report, a review or a failing test. Before release 1.2 it changed twice: in e5f39cd every assertion holds from the first reset on, since from a random start the checks fired on the state before the reset reached their blocks (reason: the top's gate-level simulation, 0 of 24 in top sign-off run 1; record `runs/rtl_random_start.rst`), and in 64afffe a wrong comment on `scan_mode` in `rtl/bfp_lane.sv` was corrected. Release 1.2 changes the design logic three times, each with its reason from a power or check report:

| change | commit | reason | function held by |
|---|---|---|---|
| each bank's SRAM clocked through a clock gate of its own, enabled by the registered `reading \|\| writing` that drives the chip enable | ff89daf | the SRAM clock pins were 23.96 mW of the lane's 51.80 mW, charged on every edge while each bank's chip enable is high in 10.5% to 11.4% of cycles (`runs/power_1_1.rst`) | bench at both levels; the enable cut to `reading` and to `writing` each fail all twelve bench runs on copies of the RTL (`runs/power_recovery_1.rst`) |
| the SRAM gate shut in reset (its reset input tied off) | f9c6ee6 | the gates were open in 13.7% of cycles against a chip enable of 10.8%, the workload's reset cycles: 0.9 mW a lane (first build of ff89daf, `runs/power_recovery_1.rst`) | bench, gate-level simulation from random and all-ones starts |
| the distributor keeps its due row as the window number (4 bits, the low 6 always 0) | ff89daf | the `rtl` check left `u_distributor.due_row[0:5]` to random runs at release 1.1 (`runs/rtl_proof_points.rst`) | bench; the top's `rtl` check proves every register (4,996 of 4,996) in release 1.2; two assertions |

## Work toward release 1.3

Release 1.3 adds spare cells to both levels and makes its one functional change, T resetting to 48 instead of 65535, as a metal-only ECO on the routed top. Its flow is in place and was tried end to end on a development build (`runs/spares_eco_1.rst`); the release build, one clean pass of `make signoff` that builds the base and the ECO and signs off `bfp_lane`, `bfp_top` and `bfp_top-eco`, has not been run. The locked top limits changed too: the PLL's 3 mW is now booked by its own Liberty view only, which takes about 3 mW off the top's figure.

- Spares (`flow/common/spares.tcl`, *Ditchling-BFP plan*, section "Spare cells and metal-only ECOs"): clusters of 20 cells, each holding two drives of inverter and buffer, NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, XNOR2, both tie cells and a scan flop; 240 in the lane (12 clusters, 1.04% of the synthesized cells) and 200 at the top (10 clusters, 0.99%), placed so that every register of the control units has a whole cluster within 30 um (lane) or 45 um (top). `make handoff` lists them per level.
- The change is a patch in `eco/`, applied to a copy (`make eco-source`); the frozen sources still build the base. On the copy the bench passes, coverage is 100%, mutants are 29 of 30 and 18 of 20, and the patched bench fails on the frozen RTL in its new case only.
- `make eco-full` synthesizes the patched RTL, proves which registers changed and that nothing else did (`scripts/eco_map.py`), builds one gate per changed register from free spares near it and routes only the touched nets (`flow/bfp_top/eco_spares.tcl`). On the development build: 14 gates on 22 spares within 31 um, 46 nets routed again, no cell added, removed, moved or resized, M8 and M9 unchanged, changed paths at +123.3 ps setup (SS) and +78.5 ps hold (FF).
- On the development build the ECO's sign-off run (`signoff/bfp_top_eco.toml`) passes 29 groups, `frozen` (ports, pins, pin order, outline, base layers, clock tree and the M8 and M9 mesh unchanged) and the goals of zero cells added, removed, moved or resized among them, and `rtl` proves all 4,996 registers against the patched RTL; it fails `levels`, because that build's lane failed its electrical group (fixed since by a 30% slew margin, which a separate lane build passed), and `record`, which has no row for `bfp_top-eco` until the release build's `--record`. The patched bench fails on the base's synthesized and final netlists in the case run alone, at the first verdict beat that needs the reset value of 48 (`make eco-gatesim-on-base`), and passes on the ECO's 24 of 24. Every own check passes on the ECO's database.

## Release

| | release 1.2 | release 1.1 | release 1.0 |
|---|---|---|---|
| commit | f9c6ee6, built; 4b7de9e adds the build's `runs/signoff.csv` and is the hand-off's commit | 8049e98 | d76b273 |
| build | `make signoff SIGNOFF_ARGS=--record` from a clean clone with an empty build folder and no lock beside it, one pass, 2 h 31 min on a 15-core machine (steps below, `runs/release_1_2.rst`) | the same, 3 h 11 min | `make signoff` in three passes over one folder; the design rebuilt in one pass took 6 h 18 min |
| `bfp_lane` | SIGNOFF PASS, 27 groups in the build (lock not beside it, figures recorded); setup +16.0 ps, hold +6.7 ps, 30.39 mW. `signoff run --release -j 4`: SIGNOFF PASS, 29 groups, lock and record compared, report marked release | SIGNOFF PASS, 27 groups; setup +27.6 ps, hold +1.5 ps, 51.80 mW; `--release` SIGNOFF PASS, 29 groups | SIGNOFF PASS, 29 groups; setup +15.5 ps, hold +4.7 ps, 51.78 mW; `--release` SIGNOFF PASS |
| `bfp_top` | SIGNOFF PASS, 28 groups in the build; setup +36.9 ps, hold +6.6 ps, 150.14 mW. `signoff run --release -j 8`: SIGNOFF PASS, 30 groups, lock and record compared, report marked release | SIGNOFF PASS, 28 groups; setup +21.9 ps, hold +6.2 ps, 235.85 mW; `--release` SIGNOFF PASS, 30 groups | SIGNOFF PASS, 30 groups; setup +11.5 ps, hold +2.1 ps, 236.46 mW; `--release` SIGNOFF PASS |
| own checks | all pass: flat timing, scan (lane and top), reset, SLVT (lane and top), selectivity loop with the grant order check, both floorplans, PLL keep-out, PLL IR, PLL interface, IR sum | all pass | all pass |
| hand-off | `make handoff` at 4b7de9e in the build's checkout, `build/handoff` with its `MANIFEST` (27 files, both levels SIGNED OFF, "clean tree", no reference register chosen otherwise than sign-off) | `make handoff`, 27 files; its `MANIFEST` read "tree with local changes", since `--record` had rewritten `runs/signoff.csv` | `make handoff`, 27 files |

Build time of release 1.2 by step, from `build/build_times.tsv` (minutes; the lane and the top run side by side where their inputs allow):

| step | lane | top |
|---|---|---|
| synthesis, plan, floorplan | 2.3 | 2.3 |
| placement | 4.5 | 8.8 (on the placed lane's views) |
| clock tree | 3.7 | 5.3 |
| global route | 4.6 | 7.7 |
| detailed route | 23.4 | 22.1 |
| wire ECO | | 42.9 |
| final stage and GDS | 3.2 | 5.7 |
| views | 1.1 | |
| sign-off | 9.4 | 18.6 |
| own checks and hand-off | | 6.5 after both sign-off runs |
| whole build | | 2 h 31 min (release 1.1: 3 h 11 min) |

Open in release 1.2, none of which fails a check: the lane's control mutants are 16 of 20 (17 in release 1.1), one short because the RTL change draws a mutant that changes only power; the items of 0.5 mW or more that stay are listed with their reasons in `runs/power_1_2.rst`; the top's 2,738 hold buffers still miss release 1.1's goal of 2,000; `retire_above[14]` is a mutant survivor that no check catches, since the result order is free. Section "Open items" has the rest.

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

Each figure names the commit it was measured at and the run that made it; release 1.0's figure stands beside where it differs. Run records are in `runs/`; "not run" means no figure exists yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained throughput (`bench_rows_per_cycle`) | at least 2.0 rows a cycle | 2.0 at both levels (release 1.1 and 1.0: 2.0) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| selectivity loop, every lane | at most 14 cycles | 13 with the result queue full, 11 with every context on one bank, 12 with every context on one bank as the window ends, 11 in the two grant order scenarios; the bank grant's rotating priority and the first grant under a new order hold in all five (153,728 grants checked); releases 1.1 and 1.0 the same | f9c6ee6, release 1.2 build, `make check-loop` |
| size | about 104,000 cells | 101,929 logic cells (110,131 with buffers and ties) at `FILTER_SLOTS` = 7 | a56c8e1, flow synthesis, `runs/filter_slots.rst` |
| lane cells | 44,000 at most (locked) | 23,129 after synthesis (sign-off's count); 28,697 standard cells in the final netlist as `make check-vt-lane` counts them (release 1.1: 22,949 and 28,553) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build, `make check-vt-lane` |
| top cells | 32,000 at most (locked) | 20,255 after synthesis (sign-off's count); 35,958 standard cells placed (taps and buffers in, fill and decaps out), of which 2,738 hold buffers (release 1.1: 20,235, 36,251 and 3,099) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build, `make check-top-floorplan`, `make report-clock-groups` |
| lane starting utilization | 52% | 52.2% at the outline fixed since release 1.1 (release 1.1: 51.9%) | f9c6ee6, release 1.2 build, `make lane-check-floorplan` |
| lane outline | from 52%; at most 17,110 um2 (locked goal) | 100.332 x 170.370 um die (17,094 um2), core 100.332 x 169.290 um, the width of release 1.1 kept (release 1.0: 100.386 um wide, 17,103 um2) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build (goals pass), `make lane-check-floorplan` |
| die outline and aspect | 1.3 to 1.4; at most 110,200 um2 (locked goal) | 290.790 x 378.810 um, 110,154 um2, aspect 1.303, as release 1.1 (release 1.0: 290.898 um wide, 110,195 um2) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build (goals pass), `make check-top-floorplan` |
| plain channel between lanes | at most 12 um | 11.838 um | f9c6ee6, release 1.2 build, `make check-top-floorplan` |
| lane port registers beside their lane | 30 um at most from the lane pin | largest 26.1, 26.1, 20.1 and 14.5 um (NW, NE, SW, SE), means 6.2, 6.5, 6.9 and 5.9 um (release 1.1: largest 25.8, 20.9, 18.7 and 17.9 um) | f9c6ee6, release 1.2 build, `make check-top-floorplan` on the final database |
| placed setup WNS at SS | at least -44 ps | top +63.6 ps, lane +25.2 ps, TNS 0 at both | 4479daf and 33a54b3, flow reports, `runs/bfp_top_route_1.rst` |
| routed setup and hold, flow's final report | no negative slack | lane setup +16.03 ps, hold +6.03 ps at FF (ECO reading); top setup +36.93 ps at SS, hold +6.58 ps at FF after its ECO moved 4 cells to a slower Vt (+4.60 ps before) | f9c6ee6, release 1.2 build, final stages (`runs/release_1_2.rst`) |
| lane setup and hold, SS and FF, `func` and `scan`, extracted | no negative slack | setup +16.0 ps at SS; hold +6.7 ps at FF (the `scan_in[0]` input port path; into an SRAM +21.8 ps, `ce_in` of bank 4, in a session of our own on sign-off's database); release 1.1: +27.6 and +1.5 ps | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| top setup and hold, views of the lanes | no negative slack | setup +36.9 ps at SS, hold +6.6 ps at FF; release 1.1: +21.9 and +6.2 ps | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| flat timing across both levels, SS and FF, `func` and `scan` | clean in both orientations | pass: setup worst +15.5 ps (SS `func`, inside `u_lane_se` from a context to the grant); hold worst +6.6 ps (FF `func` and `scan`, `u_west_io.beat_data[98]` into `u_distributor.g_entry[0]`), +19.4 ps at SS; lane copies at their pins at least 58.3 ps of setup (R0) and 15.0 ps of hold (MY); west input ports hold +15.9 ps (`func`) and +11.5 ps (`scan`) at FF; release 1.1: +21.9 and +6.2 ps | f9c6ee6, release 1.2 build, `make check-flat` |
| forwarded clock `core_clk_out` | edge leaves the pin within 30 ps of the mean register arrival | +1.4 ps at SS, +6.0 ps at FF (release 1.1: -4.4 and -0.8 ps) | f9c6ee6, release 1.2 build, `make check-flat` |
| routing and DRC | clean | lane and top: routing pass, 0 router violations; DRC pass at both (markers of rules that stock blocks break too are not judged) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| LVS | clean | lane pass; top pass (traced metal to cell pins; the kit has no LVS deck) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| lane clock | slew 60 ps at TT, port skew 44.4 ps | slew 29.3 ps; port skew 26.9 ps at SS, 0 of 985 port registers over (release 1.1: 37.2 and 34.5 ps) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| top clocks | as locked | all 22 items pass | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| electrical (slew, capacitance, fanout) | as locked | pass at both levels (lane worst slew 253.4 ps at SS against 320; top 13 of 13 items) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| SLVT share | at most 35% of cells | lane 10.7% of cells (8.1% of area), top 7.6% (5.8%), final netlists (release 1.1: 9.75% and 5.60%) | f9c6ee6, release 1.2 build, `make check-vt-lane`, `make check-vt-top` |
| scan shift, every chain (DR-5) | every chain shifts | lane: 4 chains, 4,529 flops, pass; top: 22 chains through the lanes, 23,066 flops, pass | f9c6ee6, release 1.2 build, `make check-scan-lane`, `make check-scan-top` |
| four-state reset simulation | no unknown control output after reset | pass on the synthesized netlists | f9c6ee6, release 1.2 build, `make check-reset` |
| gate-level simulation | bench passes on the netlists | lane and top 24 of 24, from three random starts and from all ones, with the bench's lock check | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 (release 1.1 the same) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| mutants, lane | 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 (release 1.1: 17 of 20; the new control survivor changes only power, `tb/README.rst`) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| coverage | 90% of lines and branches | top 801 of 801 lines, 272 of 272 branches; lane 348 of 348 and 107 of 107 | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| static IR | 1.0% lane, 1.5% top, 1% at the PLL pins | lane 0.642% VDD, 0.445% VSS; top 0.774% VDD, 0.942% VSS with each lane loaded at its own sign-off power; PLL pins 0.270% VDD, 0.762% VSS (release 1.1: lane 0.693% and 0.593%, top 1.093% and 1.164%) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build, `make check-pll-ir` |
| static IR, both levels summed per rail | 2.5% | VDD 1.416% (lane 0.641% + top 0.774%), VSS 1.386% (0.444% + 0.941%); release 1.1: 1.786% and 1.757% | f9c6ee6, release 1.2 build, `make check-ir-summary` |
| PLL keep-out | 5 um cell halo, no top signal or clock wire over the PLL on M1 to M7 | nearest cell 5.028 um from the body; supply only as M8 and M9 straps and M7-to-M8 vias onto its own stripes | f9c6ee6, release 1.2 build, `make check-pll-keepout` |
| PLL control window and `pll_*` ports, SS and FF, extracted | 150 ps setup and hold against `ref_clk`; 40% of the reference period outside | control pins: worst setup slack 3429.1 ps (SS), hold 3880.4 ps (FF); ports: worst setup slack 4368.7 ps (SS, `pll_locked`), hold 13.3 ps (FF, `pll_trim[2]`); `lock` reaches one synchronizer first stage in each domain and nothing else | f9c6ee6, release 1.2 build, `make check-pll-interface` with the top sign-off run's parasitics |
| reset held until lock, lock loss | core reset until lock; a lock loss resets the core and drops `core_rst_n_out` | every rise of `core_rst_n_out` in every bench run checked against the lock: 58 rises in the twelve runs (34 in `resets`, 5 in `pll`, 5 in `resets_alone`), the earliest 20 core cycles after lock, against 16; three PLL drops in traffic in `pll`, each a core reset. Not met when the PLL's clock stops in the last three core cycles of a release: the `resets` run at `+seed=32` sees `core_rst_n_out` rise with the lock low (`runs/reset_lock_window.rst`, open items) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build (bench, gatesim); the seed sweep on the RTL of e1a6106 in a Verilator build outside sign-off, and `make report-reset-window` |
| CI time | toward 20 minutes | 625 s in CI at the landing of release 1.1's records; `.ci/run` from an empty build folder and `HOME`: 662 s at f9c6ee6 beside the release build at lower priority, 473 s at 8aa3d2d on an otherwise idle machine, exit 0 both | CI of the landing of 1f60615; `.ci/run` at f9c6ee6 and 8aa3d2d |
| power on the workload | (SRAMs at 2.5 mW each) | lane 30.39 mW (release 1.1: 51.80 mW, goal at most 41.4 mW); top 150.14 mW, each lane counted at its own run's figure (release 1.1: 235.85 mW; goal at most 4 x 30.39 + 28.65 = 150.21 mW), its own share 28.58 mW (28.65) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build |
| sign-off | SIGNOFF PASS at every level | lane and top SIGNOFF PASS, and PASS with `--release` at both (releases 1.1 and 1.0: PASS) | f9c6ee6, release 1.2: lane and top sign-off runs of the release build, `--release` runs (`runs/release_1_2.rst`) |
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

It runs the model's unit tests and the case regeneration check, release 1.3's patch (its model, cases and bench on the patched copy, and its bench against the frozen RTL, which must fail in the new case), the PLL view check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, synthesis, floorplan and placement of `bfp_lane` with its constraint, macro and supply checks and the floorplan and scan target check, and `signoff run --early` on the placed lane and on the top's netlist. The parts run as five parallel make jobs, each at a fixed thread count, so that together they fit the CI machine's 15 cores: the lane flow at its own 8 threads, the function runs at 4 (top) and 3 (lane), and the early runs at 3 (lane) and 6 (top). Every part runs even when another fails, and the command fails if any part failed. The longest chain is the lane's placement, the top's netlist and the top's early run. From an empty build folder `.ci/run` took 1,192 s (19.9 min) at commit 15a2d96's `mk/ci.mk` on a 15-core machine that other flow runs loaded to a mean load average of 12.6, the CI run of the landing of a9c67b7 took 1,119 s (18.7 min), and `.ci/run` at 1adc96b took 883 s on the same machine with nothing else running; before the parallel parts a landing took 1,955 s. `.ci/run` installs pytest and calls it.

## Other targets

| target | what it does |
|---|---|
| `make place` | both levels to placement from a clean checkout |
| `make lane-gds lane-views` | the lane to GDS, and its LEF abstract and Liberty at SS, TT and FF, each corner in a session of its own |
| `make top-gds` | the top to GDS: clock tree and routing against the routed lane's views (`make lane-views`), the lane's GDS merged in |
| `make signoff` | both levels to GDS, `signoff run` on each, the own checks and the hand-off views in `build/handoff` |
| `make check-scan-lane`, `check-scan-top` | scan shift simulation through every chain of a level's final netlist |
| `make check-reset` | four-state reset simulation in Icarus |
| `make report-reset-window` | the core reset release against a PLL clock stop after each edge of a release, `bfp_top_reset` alone in Icarus (a report) |
| `make check-vt-lane`, `check-vt-top` | SLVT share of the cells |
| `make check-flat`, `check-pll-ir` | flat timing across both levels at SS and FF in both modes, the top's port budgets counted from the registers that the top's own timing chooses (a session of the top alone first), with the worst paths through each lane copy's pins and from the west input ports; and the drop at the PLL's supply pins |
| `make lane-check-floorplan`, `check-top-floorplan` | the floorplan rules of each level |
| `make report-lane-ports` | distance from each lane copy's port registers to their lane pins |
| `make report-clock-groups` | the routed top's clock groups at SS and FF, worst cross-group paths with their common-path credit, the forwarded clock at buffer and pin, the hold buffers by endpoint kind and cause, each clock's tree (sinks, insertion delay, skew, cells, wire, levels), where each core clock group leaves the ungated tree, the bus stations against their pins, and the power of the trees and hold buffers; `CLOCK_GROUPS_STAGE=cts` or `grt` reads the clock tree or global route database with estimated parasitics |
| `python3 scripts/hold_gap.py` | hold at FF from the clock tree estimate to the extracted parasitics, by kind of endpoint |
| `make check-pll-keepout`, `check-pll-interface` | the PLL's cell halo and the wiring over it on the routed top; the PLL control window against `ref_clk`, the `pll_*` port budgets and the `lock` synchronizers at SS and FF with the sign-off run's parasitics |
| `make check-ir-summary` | the lane's and the top's static drop summed per rail against 2.5% |
| `make report-power`, `report-power-self-test` | the power of each sign-off run by kind, by unit and by clock gate, reconciled to sign-off's figures (`scripts/power_table.py`, into `build/power`), and the table against planted bad runs |
| `make report-lane-clock-groups` | the clock arrival of the lane's gated groups and its hold buffers on the lane sign-off run, at SS and FF |
| `make handoff`, `handoff-views`, `handoff-image` | the hand-off views under `build/handoff` with their `MANIFEST` (`handoff-views` from an existing build, without the flow's stages), and the picture of the merged GDS |
| `make eco-source`, `eco-model`, `eco-bench`, `eco-mutants`, `eco-bench-on-base`, `eco-cases-patch` | release 1.3's functional change: the patches of `eco/` applied to a copy under `build/eco/source`, the patched model and cases, the patched bench and its mutants on the copy, the patched bench against the frozen RTL (which must fail in the new case), and the generated case patch (`eco/README.rst`) |
| `make eco-full` | the metal-only ECO on the routed top: the patched RTL synthesized as the base was (`eco-synth`), the changed registers mapped and proved (`eco-map`, `scripts/eco_map.py`), the gates put on spare cells and the touched nets routed again (`eco-route`, `flow/bfp_top/eco_spares.tcl`), the final reports and GDS (`eco-final`, `eco-gds`), and the cells, nets and layers it changed against the base (`eco-layers`), under `build/eco/bfp_top` |
| `make signoff-eco`, `eco-layout-checks`, `eco-readers`, `eco-self-tests` | `signoff run signoff/bfp_top_eco.toml` on the ECO's database; the top's own checks again on it (into `build/checks_eco`); and the map, layer and spare-list checks against planted faults |
| `make check-self-tests`, `check-flat-self-test`, `check-pll-ir-self-test`, `check-top-floorplan-self-test`, `check-pll-keepout-self-test`, `check-pll-interface-self-test`, `check-ir-summary-self-test` | each own check against planted faults |

Every stage restarts only when the content of its inputs changed. The `build/` folder holds every product and is never committed. `signoff` judges every level; the own checks cover what it does not measure.

## Open items

Nothing fails in release 1.2's sign-off runs, and `tb/pending` is empty. `signoff/pending` holds one row of the project's own, `reset-lock-window`, for the first item below. These are the known weaknesses, each with its figure and run.

- The core reset can leave reset with the PLL's lock low. When the PLL's clock stops in the last three core cycles before `core_rst_n_out` would rise, the core synchronizer and the release stretch keep their state without edges, and when the clock returns they still show the old lock for two edges. The core logic then leaves reset for one to three core cycles, and `core_rst_n_out` and `row_ready` are 1 for up to two, before the domain resets again (`make report-reset-window`). The testbench's `resets` run fails on it at `+seed=32` ("core_rst_n_out rose while the PLL lock was low", with all three resets pulsed together), in a Verilator build of the bench outside sign-off on the RTL of e1a6106; 59 other seeds and sign-off's own seed pass, so no sign-off run shows it. *Ditchling-BFP interface*, section "Resets", states the case. A fix needs an RTL or PLL change and was not tried (`runs/reset_lock_window.rst`).
- The testbench and `make check-reset` hold `rst_n` low for 4.5 ns, and *Ditchling-BFP interface* gives its minimum as four core cycles (3.6 ns), so the minimum itself is not tested. A copy of the bench with every 4.5 ns pulse cut to 3.56 ns failed only in the case above (`runs/reset_lock_window.rst`). The testbench is locked, so it stays at 4.5 ns.
- Release 1.3 is not built: its flow ran on a development build only (`runs/spares_eco_1.rst`), on which the lane failed sign-off's electrical group and with it `levels` at the top and the ECO. With the 30% slew margin the lane alone, built from a clean clone of 4b096e2, passes its sign-off (28 groups, setup +22.9 ps, hold +9.6 ps, 30.40 mW); no top has been built on it yet. On that build the spares cost the top 409 hold buffers (3,147 against 2,738), most of them inserted at global route while the worst endpoint sat at a west beat register beside a spare cluster, which is likely but not shown to be the cause; the top's VSS drop rose from 0.942% to 1.067% at another point of the north edge, cause not read; and a spare flop at the north edge read 56.2 ps of clock slew against 60, which the changed placement of the clusters outside the control units answers but no build has shown yet.
- The ECO stage maps a change only where each changed register's new input is one AND2 or OR2 of its old input and one signal of its cone; it stops on anything else, on a change at a clock gate, macro input or port, and on a cluster more than 80 um away. It works on the top's database only, so the lane's 240 spares have no stage that uses them. The spare inverter path, the reuse guard for a second ECO and macro bus pins as signals were read, not exercised (design review rows SE-6 to SE-8, SE-10).

- The lane's control mutants are 16 of 20 in release 1.2, against 17 in release 1.1 and the 17 asked of this release. The RTL change draws a new control mutant, the bank address gate's enable stuck at 1, which changes only power: the address register then loads in idle cycles, and the SRAM samples the address only at the edges its own gate lets through, which follow a load (`tb/README.rst`, with a bench run on a copy of the RTL in which every bank carries it). No test at the top's ports can catch it, so the shortfall stays with that cause. The top's runs catch 29 of 30 and 18 of 20, as before.
- Items of 0.5 mW or more that stay in the lane and at the top, with their reasons, are in `runs/power_1_2.rst`. The largest recoverable one is the lane's 861 registers behind no gate (row contexts, grant, probe ports), 1.20 mW at their clock pins, whose gating needs new enables in the grant and the contexts; at the top, 1,633 core registers behind no gate (the reorder buffer 856) take 2.28 mW at theirs. Neither was attempted in release 1.2.
- The power table's split of a register's internal power into its clock pin and the rest is an estimate from the run's own quiet registers, not from the Liberty, and the timer leaves out the internal energy that the SRAM's Liberty gives inside its bus pins (about 0.04 mW a SRAM by the Liberty and the workload's activity), which no figure holds (`runs/power_1_1.rst`, "Method and limits").
- The top's core clock tree has a shared trunk since release 1.1. Its credit holds after routing, its group balance less so: the gated groups' means spread from 379.6 to 416.5 ps at SS on the release 1.2 build (release 1.1: 394.5 to 443.2 ps), since the gated groups' branches and subtrees route slower than the clock tree stage estimates them (`runs/bfp_top_trees_2.rst`), and no single clock wire RC fits both the trunk and the builder's subtrees.
- Release 1.2 has 2,738 hold buffers at the top (bus inputs 752, west inputs 372, scan shift 878, functional 729), against release 1.1's 3,099 and that job's goal of 2,000, which stays missed (`runs/release_1_2.rst`). The bus and west input budgets count from a register's clock arrival with no common-path credit, so the derate acts on the whole latency, and scan hops between leaf nets carry the flow's 26 ps margin.
- The top's worst hold is +6.6 ps at FF in sign-off and in flat timing, on a path between the west beat registers and a distributor entry; the west input ports hold at FF by +15.9 ps in mode `func` and +11.5 ps in mode `scan` in flat timing. The lane's worst hold in sign-off is +6.7 ps at FF on the `scan_in[0]` input port path (release 1.1: +1.5 ps). The PLL control ports hold by 13.3 ps at FF (`pll_trim[2]`, PLL interface check).
- Our own timing sessions in mode `scan` (`make report-clock-groups`, the hand-off's read-back) do not time registers behind a clock gate, since OpenSTA passes no edge through a gate whose enable the scan constraints hold at 1. Sign-off and flat timing time them. Our own session on the lane's sign-off database reads the worst input port hold at 14.7 ps where sign-off reads 6.7 ps, so it does not read input ports as sign-off does; its SRAM input figure is a register-to-macro path, which the port constraints do not touch.
- Flat timing takes the top's port-budget reference registers from a session of the top alone, one corner at a time, so its choice can differ from top sign-off's. In release 1.2 both read +6.6 ps on the worst hold path.
- Mutant survivors (`tb/README.rst`): the sign-off mutant runs leave 1 of 30 and 2 of 20 at the top and 4 and 4 at the lane. The selectivity loop bench's grant order check catches five of the six that move only the cycle of verdict beats, replayed by hand on copies of the RTL. `retire_above[14]` is caught by no check, because the specification lets results leave a lane in any order. Five more change nothing at the top's ports, with the argument written for each.
- The wire ECO's `repair_design` runs without estimated parasitics (`EST-0027`) and sizes on pin loads. Its detailed route works over the whole die: 42.9 minutes in two rounds that changed cells on the release 1.2 build, with one detailed route stopped on DRT-1231 at a scan input pin that no edit touched; its first round reroutes every scan enable net, because the router finds no access point at some scan enable pins. The lanes' `scan_mode` inputs stay over its bound in every round, since the constraints hold them constant and neither the repair nor sign-off acts on them.
- The top's Liberty model in the hand-off has no arcs on the ports of the core clock domain, since `core_clk` starts at the PLL inside the block (*Chip integration*, section "Estimates and approximations", says how the chip times that interface instead).
- Icarus cannot read the RTL's H3 table package, so the four-state reset simulation runs on the synthesized netlists.
- The SRAMs have a typical view only, and sign-off's IR run loads each SRAM and the PLL with their Liberty power plus the specification's figure, so SS and FF timing through the SRAMs are estimates and the drops lean high. The PLL counts 6.0 mW in the top's power for the same reason.
