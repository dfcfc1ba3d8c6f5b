Top build 5, the slew ECO with the flow's cells not to use, top sign-off run 6
=============================================================================

Build 5 is build 4's detailed route (``runs/bfp_top_build_4.rst``) taken through the slew ECO
stage as committed in 3d17867 (``set_dont_use $::env(DONT_USE_CELLS)`` before
``repair_design``), then the final stage and the GDS. It was made in a scratch copy of build 4's
top work folder, with the stage's recipes called directly, because the release build (below)
had the machine's other eight threads. Two things differ from what ``make top-gds`` does: the
wire ECO and the final stage ran at 6 threads (the flow's setting is 8, and its stamps name it),
and the lane views and GDS were build 4's lane, whose netlist, LEF and Liberty are the same
bytes as the release build's lane (its GDS and SPEF differ in their header dates). Build 5 is
therefore a preview of the release build's top, not the release build.

The stage
---------

Extraction and the 280 ps target found the same 40 pins over as in build 4, and
``repair_design`` again put 30 buffers on 28 nets. With the list of cells not to use set, 29 of
them are ``BUFx2_ASAP7_75t_L`` and one is ``BUFx16f_ASAP7_75t_R``; build 4 had made 21 of its 26
new buffers ``HB1xp67`` hold cells. The session prints ``EST-0027`` (no estimated parasitics,
wire load models) at ``repair_design``, so the buffers were sized on pin loads; the sign-off
run below reads every pin inside its limits, so this was not taken further. Detailed routing of
the 2,166 nets on changed or neighbouring cells and the 111 scan enable nets::

    violations by iteration: 6881, 615, 398, 9, 4, 4, 2 (... 36 more), 1, 1, 1, 1, 0
    [INFO DRT-0267] elapsed time = 01:18:57 (6 threads, the machine loaded to about 14)
    wire eco: done in 5275 s

The final stage's timing ECO found nothing to do::

    top eco: before, slow: setup WNS 11.50 ps, TNS 0.00 ps, 0 endpoints; hold WNS 20.62 ps
    top eco: before, fast: setup WNS 277.18 ps; hold WNS 6.56 ps
    top eco: core_clk_out_buffer stays BUFx4f_ASAP7_75t_R, worst corner 18.4 ps from the mean
    top eco: 0 drivers to a faster Vt for slew; left over:
    top eco: 0 cells to a faster Vt (0 undone for hold), 0 to a slower Vt (0 undone for setup)

Build 4 read +0.93 ps of setup at SS before its ECO and needed 16 swaps.

Top sign-off run 6 (build 5)
----------------------------

``signoff run signoff/bfp_top.toml -j 6`` (not recorded to ``runs/signoff.csv``): SIGNOFF FAIL,
27 groups pass, levels and record failed. Electrical passes, 13 of 13 items (build 4: 11 slew
pins and one capacitance pin over). Slack passes, 30 of 30: setup +11.5 ps at SS, hold +2.1 ps
(FF, ``scan``, ``row_data[261]``). Placement, macros, lvs, drc (228 of 1,140 windows, as
before), routing, clocks 22 of 22, crossings, constrained, ir, bench 17 of 17, gatesim 24 of 24,
coverage, mutants, rtl and goals pass.

The two failures come from the scratch set-up, not from the layout:

- levels: ``bfp_lane: no run of its own has judged this GDS``. The scratch folder had no lane
  sign-off run when the run started.
- record: ``power_mw: 29.336, recorded as 236.45``. The top counts each lane at its own sign-off
  run's power, and there was none to read, so the lanes counted as nothing. For the same reason
  this run's IR drop (top 0.913% VDD, 1.140% VSS) has the lanes unloaded and is not used below.

The lock was not compared in this run (no lock beside the scratch checkout).

With the release build's lane and its sign-off run (lane sign-off run 9, ``runs/release_1.rst``)
linked in, ``signoff run signoff/bfp_top.toml --only lock,levels,power,record -j 4`` on build 5
passed all four (SIGNOFF PARTIAL, as every ``--only`` run reads): the lock compared, levels
pass, power 236.46 mW with each lane at its run's 51.78 mW, record pass. Between the two runs
every group of the top passes on build 5. That is not a SIGNOFF PASS: no single full run gave
it, and build 5 is not the release build.

Flat timing and own checks (build 5)
------------------------------------

``make check-flat``::

    session    setup WNS    setup TNS   viol  hold WNS    hold TNS   viol
    ss_func         10.9          0.0      0       1.2         0.0      0
    ss_scan       1614.7          0.0      0      -0.1        -0.1      1
    ff_func        267.4          0.0      0       4.0         0.0      0
    ff_scan       1652.2          0.0      0       4.4         0.0      0
    FLAT TIMING MISSED (every session ran)

Setup is clean (build 4: -32.5 ps through a hold cell of the ECO). Hold misses by 0.08 ps at SS
in ``scan`` on ``row_data[1]`` into ``u_west_io.beat_data[1]`` (build 4: +0.3 ps). Top sign-off
run 6 reads the same path at +10.3 ps (SS ``scan``) and +18.3 ps (SS ``func``). The data path
and the capture clock (605.3 ps) are the same in both; the input delay's reference differs:
sign-off's starts at 513.9 ps, the flat run's at 503.5 ps. The port budget counts from the
register whose clock arrival lies nearest the mean arrival (``at_mean_arrival`` in the SDC),
and in the flat netlist that mean and that choice take in the four lanes' registers as well. A
scratch session with the flat check's set-up for SS ``scan`` printed the registers chosen::

    DIAG chosen scan_clk,u_lane_se/g_context[10].u_context.remaining[3]$_DFFE_PP_/CLK
    DIAG chosen ref_clk,u_pll_control.drive_trim[0]$_SDFF_NN0_/CLK
    DIAG chosen fab_clk,u_station_south.out_data[344]$_DFF_P_/CLK

So in the flat run the top's ``scan_clk`` (and ``core_clk``) port budgets count from a register
inside the SE lane copy, whose clock arrives at 503.5 ps, where top sign-off counts from
``u_distributor.g_entry[3].data[203]`` at 513.9 ps. The flat check is therefore about 10 ps
harder on the top's input-port hold paths than the top's own budget, which is what the chip
sees. The flat check was changed so (below).

The flat check with the top's own reference registers
---------------------------------------------------

``scripts/flat_timing.py`` now runs, before each flat session, a session of the top alone with
the lanes as their Liberty views (``scripts/flat_reference.tcl``: the top's netlist, SPEF and
constraints, one corner and one mode, as the flat session). It prints the register that the
constraints chose for each clock, and fails if none was chosen or one lies inside a lane. The
flat session then replaces ``at_mean_arrival`` with a lookup of those registers once the
constraints have sourced the sign-off command's SDC helpers, records each reference it handed
out, and the driver fails a session whose budgets counted from any other register. The
reference session is single-corner, as the flat sessions are, so its choice can differ from
top sign-off's, which loads SS, TT and FF at once and takes the register nearest the mean at
its worst corner (``u_distributor.g_entry[3].data[203]`` for ``scan_clk``)::

    Port budgets count from the registers the top's own timing chooses (lanes as Liberty views)
      ss_func  core_clk u_distributor.g_entry[3].data[24]$_DFF_P_/CLK, fab_clk u_station_south.out_data[344]$_DFF_P_/CLK, ref_clk u_pll_control.drive_trim[0]$_SDFF_NN0_/CLK
      ss_scan  ... scan_clk u_rob.keep[22]$_DFFE_PP_/CLK
      ff_func  core_clk u_distributor.g_entry[3].data[104]$_DFF_P_/CLK, ...
      ff_scan  ... scan_clk u_distributor.row_number_plus1[1]$_SDFF_PP0_/CLK

    session    setup WNS    setup TNS   viol  hold WNS    hold TNS   viol
    ss_func         10.9          0.0      0      17.9         0.0      0
    ss_scan       1614.7          0.0      0       7.9         0.0      0
    ff_func        267.2          0.0      0       4.8         0.0      0
    ff_scan       1652.2          0.0      0       0.6         0.0      0
    FLAT TIMING PASS

On build 5 the flat check passes with it. The worst hold is now +0.6 ps at FF in ``scan`` on
``row_data[261]`` (top sign-off: +2.1 ps with its multi-corner reference; the old flat reading:
+4.4 ps). ``row_data[1]`` reads +7.9 ps at SS in ``scan`` (was -0.08 ps) and +18.0 ps in
``func`` (was +1.2 ps). Every setup figure and the lane-pin table are the same as before.
The check's self-test gained a planted case, no lane Liberty view. On build 5 it caught all
eight planted faults (``FLAT SELF-TEST PASS``); the constraint crash is now caught in the
reference session, whose failure text carries the session's error line.

Forwarded clock: -18.5 ps at SS, +14.1 ps at FF, inside the 30 ps window. Lane copies at their
pins: worst setup 83.9 ps (MY) and 139.8 ps (R0) at SS, worst hold 12.1 ps (R0) and 17.2 ps (MY)
at FF.

Own checks on build 5, each passed: ``check-vt-top``, ``check-top-floorplan`` (lane port
registers beside their lane among its items), ``check-pll-keepout``, ``check-scan-top`` (22
chains, 23,072 flops), ``check-pll-interface`` (control pins worst setup slack 3403.5 ps at SS),
``check-pll-ir`` (0.268% VDD, 0.760% VSS in run 6, with the lanes unloaded).

With the lane's run in place, ``signoff run signoff/bfp_top.toml --only ir -j 4`` on build 5
passed (top 1.094% VDD, 1.166% VSS, each lane drawing its run's 51.78 mW), and on that run
``scripts/pll_ir.py`` read 0.266% VDD and 0.760% VSS at the PLL's pins, and
``scripts/ir_summary.py`` with lane sign-off run 9 summed 1.641% VDD and 1.746% VSS against
2.5%, the same as build 4.

========================================  ==========================  ==========================
check                                     build 4                     build 5
========================================  ==========================  ==========================
ECO buffers                               21 HB1xp67 of 26 new cells  29 BUFx2 (L), 1 BUFx16f (R)
top electrical (sign-off)                 11 slew pins, worst 416.7;  pass, 13 of 13
                                          1 capacitance pin
top setup / hold (sign-off)               +2.9 / +1.9 ps              +11.5 / +2.1 ps
flow setup at SS before the final ECO     +0.93 ps                    +11.50 ps
flat setup, SS ``func``                   -32.5 ps (``scan_in[7]``)   +10.9 ps
flat hold, worst                          +0.3 ps (SS ``scan``)       -0.1 ps (SS ``scan``);
                                                                      +0.6 ps (FF ``scan``) with
                                                                      the top's own references
forwarded clock SS / FF                   -18.5 / +14.3 ps            -18.5 / +14.1 ps
========================================  ==========================  ==========================

Sources: the scratch work folder's ``5_4_wire_eco.log``, ``5_4_wire_eco_route.log`` and
``6_report.log``; top sign-off run 6's log and ``report.json``; ``make check-flat`` and the own
checks' logs on build 5.
