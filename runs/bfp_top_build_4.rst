Top build 4, slew ECO on the routed top, top sign-off run 5
===========================================================

Build 4 is build 3 (``runs/bfp_top_build_3.rst``) taken on from its detailed route through a
new stage, ``make top-wire-eco`` (``flow/bfp_top/wire_eco.tcl`` as committed in f082e22), then
the final stage and the GDS. The lane's final stage reran because ``flow/common/eco.tcl`` changed (a full timing update
before its slew reports); its netlist, database and Liberty views came out byte for byte the
same, so the top kept its clock tree, global and detailed route.

Why a routing ECO
-----------------

Top sign-off run 4 failed electrical on four pins over the 320 ps slew limit at SS, all at the
far ends of long two-pin wires. Read with the extraction of the new stage, 40 input pins were
over 280 ps, among them lane input pins, which carry no limit in the lanes' views and so were
never repaired by the flow::

    wire eco: before, u_lane_ne/scan_in[0] 592.6 ps
    wire eco: before, u_lane_nw/scan_mode 493.2 ps
    wire eco: before, place11466/A 365.9 ps
    wire eco: 40 input pins over 280.0 ps before

The 592.6 ps at ``u_lane_ne/scan_in[0]`` is also the cause of build 3's flat setup miss
(-4.6 ps): the lane's view reads its first stage at a clamped slew, the flat netlist does not.
A Vt or size change of the drivers was measured on build 3 and was not enough (BUFx12f SLVT
would still read 312.5 ps), so the stage buffers the wires.

The stage
---------

``wire_eco.tcl`` reads ``5_route.odb``, removes the supply vias off the west pins (moved here
from the final stage, ``flow/bfp_top/supply_vias.tcl``), extracts in a session of its own,
holds every pin to 280 ps with ``set_max_transition`` and runs ``repair_design`` inside an
incremental global route. Only new and resized cells move in legalisation. The wires of every
net on a changed cell, and on any cell within 2 um of one, are taken off. Detailed routing runs
in a session of its own (``flow/bfp_top/wire_eco_route.tcl``) and the result is
``6_1_fill.odb``, which the final stage reads in place of the flow's fill step.

The detailed router finds pin access again with every old wire in place. It stopped with
``DRT-1231`` at the SE pin of ``u_station_north.out_data[194]``, which no edit touched, and the
same happens on build 3's own ``5_route.odb`` with no edit at all. A second ``detailed_route``
in the same session ended the process. With that net's wire taken off, the pin found access;
the next attempt stopped 40 minutes in, in its fourth iteration, at another SE pin
(``u_rob.keep[50]``). The stage now also takes off the wires of every net on an SE pin (112
nets) and keeps a retry loop of five sessions for any other pin. With that it routed at the
first attempt::

    [INFO RSZ-0034] Found 28 slew violations.
    [INFO RSZ-0038] Inserted 30 buffers in 28 nets.
    wire eco: 2166 nets on 1008 changed or neighbouring cells to route again
    wire eco: 112 scan enable nets to route again
    violations by iteration: 6855, 581, 416, 13, 4, 4, 2 (... 41 more), 1, 0
    wire eco: done in 3939 s

The router worked over the whole die (58 min of 66), so the timing moved: setup at SS went from
+5.83 ps to +0.93 ps before the final ECO, which brought it back to +6.10 ps with 16 slew swaps.

What went wrong
---------------

The ECO session starts without the flow's list of cells not to use, and ``repair_design`` made
21 of its 26 new buffers ``HB1xp67`` hold cells. These are weak: on a 22.8 fF wire one of them
leaves 383.7 ps of slew, and ``wire17461`` drives 23.8 fF against its 23.04 fF limit. Top
sign-off run 5 fails electrical on them (below), and flat timing misses on one of them. The
stage now sets ``set_dont_use $::env(DONT_USE_CELLS)`` before ``repair_design`` (3d17867); that
fix has not been run yet.

Top sign-off run 5 (build 4)
----------------------------

``signoff run signoff/bfp_top.toml -j 8 --record``: SIGNOFF FAIL, 27 groups pass, electrical
open and levels failed. Levels failed because ``rtl/bfp_lane.sv`` took its ``scan_mode`` comment
fix while the run was going, after lane sign-off run 8 had read the file::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bfp_lane: build/signoff/bfp_lane/report.json says PASS, but changed since: rtl/bfp_lane.sv

The change is to a comment only; the next full build reruns both levels from it. Electrical::

    OPEN  electrical   5 of 13 items passed
            fail slew/func/SS: 11 pins over; worst place11523/A 0.4167 ns (at most 0.32), place12078/A 0.4128 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst wire17461/Y 23.81 fF (at most 23.04)

Every other group passes: structure, constrained, slack (30 of 30; setup +2.9 ps at SS, hold
+1.9 ps), macros, lvs, drc, routing, clocks, ir, gatesim 24 of 24 with the new lock check of the
bench, goals; power 236.45 mW. The figures are in ``runs/signoff.csv``.

Lane sign-off run 8 (the lane's final stage rerun, same netlist): SIGNOFF PASS, setup
+15.5 ps, hold +4.7 ps, power 51.78 mW.

Flat timing and own checks (build 4)
------------------------------------

``make check-flat``: hold clean in every session (worst +0.3 ps at SS in ``scan``, +1.6 ps at
SS in ``func`` on ``row_data[1]``, +4.2 ps at FF), forwarded clock -18.5 ps at SS and +14.3 ps
at FF against 30 ps. Setup misses on one path at SS in ``func``, -32.5 ps::

    scan_in[7] (in)                        41.9
    wire5468/Y (BUFx16f_ASAP7_75t_R)       51.1
    place12585/Y (BUFx2_ASAP7_75t_L)      101.5
    wire17471/Y (HB1xp67_ASAP7_75t_R)     148.1   12.8 fF, slew 307.3 ps
    u_lane_ne/hold5127/Y (BUFx2_ASAP7_75t_R) 108.8
    ...  u_lane_ne/cfg_data_q[37]$_DFF_P_/SI   slack -32.5 ps

========================================  ==========================  ==========================
check                                     build 3                     build 4
========================================  ==========================  ==========================
top electrical (sign-off)                 4 slew pins, worst 355.1    11 slew pins, worst 416.7;
                                                                      1 capacitance pin
top setup / hold (sign-off)               +5.8 / +1.9 ps              +2.9 / +1.9 ps            
flat setup, SS ``func``                   -4.6 ps (``scan_in[4]``)    -32.5 ps (``scan_in[7]``)
flat hold, worst                          +4.3 ps                     +0.3 ps
forwarded clock SS / FF                   -16.2 / +15.6 ps            -18.5 / +14.3 ps
lane port registers, largest (NW NE SW    25.7 26.3 18.9 18.1 um      25.7 26.3 18.9 18.1 um
SE), means                                5.9 to 6.6 um               5.9 to 6.6 um
scan, top                                 22 chains pass              22 chains pass
SLVT, top                                 5.45% of cells              5.47% of cells
PLL keep-out                              nearest cell 5.022 um       nearest cell 5.022 um
PLL interface, worst                      setup 3403.5, hold 12.1 ps  setup 3403.2, hold 11.9 ps
========================================  ==========================  ==========================

``make check-top-floorplan``, ``check-pll-keepout``, ``check-pll-interface``,
``check-scan-top`` and ``check-vt-top`` pass on build 4. Not run on build 4: ``check-reset``
(it reads the synthesized netlists, which did not change) and ``report-clock-groups``.

Next
----

The fixed stage (``set_dont_use`` before ``repair_design``) goes into the next full build. If
the router again works over the whole die, the stage costs about an hour at 8 threads and
moves setup by a few picoseconds, which the final stage's ECO has so far recovered.
