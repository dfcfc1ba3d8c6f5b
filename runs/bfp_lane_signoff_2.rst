Lane sign-off run 2: lane run 3 with its final stage redone
===========================================================

Lane run 3 (commit 38ac3f4, ``runs/bfp_lane_route_2.rst``) kept its routing; only its final
stage was run again, at commit 545f0d4, with ``make lane-gds lane-views`` (eight threads), and
then the whole sign-off, both modes: ``signoff run signoff/bfp_lane.toml --record -j 4``.

What the first sign-off of run 3 found
--------------------------------------

The first sign-off run on lane run 3, with the final stage as it was at 38ac3f4, failed on
routing, DRC and LVS as well as on hold:

::

    FAIL  lvs          6 of 7 items passed, 146 s
            fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 31.743 um, ...
    FAIL  slack        34 of 36 items passed, 353 s
            fail hold/func/SS: -0.005294 ns (at least 0), g_context[10].u_context.probe_slot[2]$_DFFE_PP_/QN to g_context[15].u_context.sampled$_DFF_P_/SI; 1 of 9719 endpoints miss
    OPEN  routing      5 of 17 items passed, 425 s
            fail rules/Min_Area/M2: 7037 in .../routing/violations.txt: _00008_ at 24.525 108.045 um, ...
    FAIL  drc          2 of 8 items passed, 1218 s
            fail rule/V1.M2.EN.2: 9886 of 'enclosure of V1 by M2 on one side : 5nm' at (62.04, 122.08) in bfp_lane, ...
    SIGNOFF FAIL bfp_lane (not signed off): 21 passed; failed: drc, lvs, slack, electrical; open: routing, clocks

Diagnosis. The router had ended at 0 violations, and the router's own checker
(``drt::check_drc``) on one 20 x 20 um window gave 40 markers on ``5_route.odb`` and on
``6_1_fill.odb``, but 38,677 on ``6_final.odb``. The only step between the two is the ECO of
``flow/bfp_lane/eco.tcl``, in ``PRE_FINAL_REPORT_TCL``, which ran ``extract_parasitics`` in the
session that then writes ``6_final.odb`` and ``6_final.def``. Reading ``6_1_fill.odb``, extracting
and checking the same window in a scratch session gave the 38,677 markers again: OpenRCX rewrites
the wires of the database it extracts. The stock final report writes its database before it
extracts, so it never shows this. The hold miss came from the ECO itself: it swapped every cell on
a failing setup path to SLVT, the clock buffers and the launch flop included, and the flop
``probe_slot[2]``, now SLVT, fed the next flop's scan input directly.

Changes (545f0d4): the ECO writes a copy of the database, extracts it in a session of its own
(``flow/common/extract_spef.tcl``) and reads back only the SPEF; cells of the clock network are
never swapped; a setup swap that takes the hold slack through the cell below 1 ps is undone; and
a hold step moves data-path cells of any path below 1 ps of hold one Vt slower where setup allows.

The ECO's own lines in ``6_report.log``:

::

    eco: 702 instances in the clock network are left as they are
    eco: before, setup WNS -19.83 ps, hold WNS 3.07 ps
    eco: setup round 1, 1 cells to a faster Vt, setup WNS -19.83 ps, hold WNS 3.07 ps
    eco: after, setup WNS -19.83 ps, hold WNS 3.07 ps

Without the clock buffers the swaps have nothing left to give: the three paths within 2 ps of
failing run from the input ``rst_n`` through three SLVT buffers to a ``NAND2x2_ASAP7_75t_SL``
that drives the enable of a context's row clock gate over a long wire (10.6 fF, 100 ps of slew
at SS), where the gate's setup time is 79 ps. The fix needs new wires (a buffer at the gate, or
the driver moved next to it), which is a routed ECO that this run did not make.

Result
------

::

    PASS  lvs          7 of 7 items passed, 142 s
    FAIL  electrical   13 of 14 items passed, 283 s
            fail pending/*: nothing fails under the pending row bfp_lane:electrical: remove the row
    FAIL  slack        35 of 36 items passed, 283 s
            fail setup/func/SS: -0.013068 ns (at least 0), rst_n to g_context[9].u_context.u_row_gate.u_icg/ENA; 2 of 9719 endpoints miss, by 0.02123 ns in all
    OPEN  clocks       9 of 10 items passed, 871 s
            fail port_skew/func/SS/core_clk: 0.049361 ns (at most 0.04444), g_bank[7].u_bank.data[24]$_DFF_P_/CLK at 0.2039, mean 0.2533; 1 of 985 port registers over
    FAIL  routing      6 of 7 items passed, 960 s
            fail pending/*: nothing fails under the pending row bfp_lane:routing: remove the row
    PASS  drc          3 of 3 items passed, 1518 s
    PASS  mutants      2 of 2 items passed, 1706 s
    figures: ... power_mw=51.732 period_ns=0.8888 setup_slack_ns=-0.013068 hold_slack_ns=0.006769 timed_endpoints=19486 ...
    SIGNOFF FAIL bfp_lane (not signed off): 23 passed; failed: routing, slack, electrical; open: clocks

Every other group passed: lock, placement, grid, size, structure, design, parasitics, corners,
equiv, crossings, power, bench, constrained, exceptions, sdc, macros, coverage, ir, rtl and
gatesim. The routing and electrical failures are only the tool asking for the pending rows of
the first run to go, since nothing fails under them now; the rows are removed. What stays:

* setup -13.1 ps at SS in mode ``func`` on 2 of 9,719 endpoints (``rst_n`` to the row clock
  gates of contexts 9 and 12; the flow's final report read -19.83 ps on the same path); pending
  row ``bfp_lane:slack``;
* port skew 49.4 ps against 44.4 ps at 1 of 985 port registers (``g_bank[7].u_bank.data[24]``,
  clock at 203.9 ps against a mean of 253.3 ps); pending row ``bfp_lane:clocks``.

Hold at SS is +6.8 ps in sign-off (the flow's two-corner report: +3.07 ps). The flow's final
report reads 30,881 standard cells and 9,641 um2 of instances (57% of the core), unchanged
from run 3, since the ECO swapped one cell.

The project's own checks on this final netlist
----------------------------------------------

Run with make at 545f0d4, logs under ``build/checks``: ``check-scan-lane`` SCAN PASS, 4 chains of
1133, 1133, 1133 and 1130 flops, 4,529 scan flops all on the chains; ``check-vt-lane`` VT PASS,
3,562 of 28,059 cells SLVT (12.7%), 9.9% of the area; ``lane-check-floorplan`` FLOORPLAN CHECK
PASSED (core 100.116 x 169.290 um, start utilization 51.9%); ``check-reset`` RESET PASS on the
synthesized netlists; ``check-loop`` LOOP PASS, at most 13, 11 and 12 cycles in the three
scenarios of its log, in every lane (limit 14).

Lane sign-off run 3
-------------------

The lane's final stage ran once more at 8d7c070's ECO (candidates taken before any swap; the same
single swap and the same figures), which wrote its GDS again, so the top's sign-off found that no
lane run had judged the GDS it merges (``levels``). The whole lane sign-off was run again on it,
``signoff run signoff/bfp_lane.toml --record -j 12``, with the two pending rows of the earlier
run removed:

::

    OPEN  slack        ...
    OPEN  clocks       ...
    figures: bench_rows_per_cycle=2 synth_cells=22804 die_area_um2=17057 core_area_um2=16949 cell_area_um2=3940.4 wire_length_um=1.6723e+05 power_mw=51.732 period_ns=0.8888 setup_slack_ns=-0.013068 hold_slack_ns=0.006769 timed_endpoints=19486 exceptions=4 excepted_endpoints=0
    SIGNOFF OPEN bfp_lane (not signed off): 25 passed; open: slack, clocks

The figures equal run 2's. With it, the top's ``levels`` check
(``signoff run signoff/bfp_top.toml --only levels``, own ``--out``) reads ``OPEN levels ... fail
bfp_lane: build/signoff/bfp_lane/report.json says OPEN [open: listed at the block's level]``.
