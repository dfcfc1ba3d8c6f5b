Top run 5: clock tree to GDS against the routed lane
====================================================

``bfp_top`` from its placed database (4479daf) through clock tree, routing, final report and
GDS, at commit 81ab75e for the clock tree to detailed route and with the final stage and GDS
merge as committed after it (``make top-gds``, eight threads). The clock tree and everything
after it take the routed lane's views (``build/bfp_lane/views``, lane run 3 with its final stage
redone, ``runs/bfp_lane_signoff_2.rst``), each corner written in a session of its own.

Diagnosis carried over from the first routed top
------------------------------------------------

The first routed top (``runs/bfp_top_route_1.rst``) read -59.0 ps of setup at its final report
from ``u_distributor.read_select[0]`` into the SE lane's port registers. Reading the clock arrival
of every register group on that run's databases (a scratch script that walks each register's
clock net up to the first cell that is not a buffer) gave:

.. list-table::
   :header-rows: 1

   * - Registers
     - After the tree, placement estimate (ps)
     - Final, extracted SPEF (ps)
   * - ungated core registers (1,639)
     - 606.4
     - 553.3
   * - NE lane port, behind its row gate (144)
     - 588.1
     - 475.8
   * - SE lane port, behind its row gate (144)
     - 597.8
     - 482.7
   * - SW and NW lane ports, behind their row gates
     - 613.8, 604.5
     - 535.5, 543.0

The long clock wires from the root to the east row gates were the cause: stage by stage, the
estimate put 34.7 ps on the 101 um net from the root buffer and the extraction 14.2 ps. A fit over
the 160 clock nets longer than 5 um in that run's SPEF gave 0.118 fF/um of wire capacitance,
where the clock estimate on M5 uses 0.172 fF/um (the tree's nets are routed mostly on M4 with
double spacing). The top's clock tree step now estimates clock wires with 0.021 kohm/um and
0.118 fF/um (``flow/bfp_top/pre_cts.tcl``).

With that estimate the tree builder still left the east row gates early, 460.9 and 471.4 ps
against 517.8 ps for the ungated registers, since it balances a gate's subtree against the free
tree only coarsely. ``flow/bfp_top/post_cts.tcl`` now puts delay buffers (the tree's
``BUFx12_ASAP7_75t_L``) ahead of the clock pin of any gate whose registers' mean arrival is more
than 12 ps early, and measures again:

::

    [INFO FLW-0942] u_lane_port_ne.u_row_gate.u_icg: 2 delay buffers ahead of the gate, 56.8 ps early
    [INFO FLW-0942] u_lane_port_se.u_row_gate.u_icg: 2 delay buffers ahead of the gate, 46.4 ps early
    [INFO FLW-0941] pass 2: u_lane_port_ne.u_row_gate.u_icg, 144 registers at 508.2 ps, ungated at 517.8 ps
    [INFO FLW-0941] pass 2: u_lane_port_se.u_row_gate.u_icg, 144 registers at 517.0 ps, ungated at 517.8 ps
    [INFO FLW-0943] 4 delay buffers ahead of clock gates

The four distributor gates stay 24 to 33 ps late (541.5 to 551.1 ps); the step adds delay only.
The forwarded clock's buffer is now chosen on its measured edge, with the buffer's own delay and
the wire to the port taken from the try before:

::

    [INFO FLW-0936] try 1: core_clk_out edge at 518.4 ps, mean register arrival 493.0 ps, buffer and wire 43.6 ps
    [INFO FLW-0936] try 2: core_clk_out edge at 497.4 ps, mean register arrival 493.0 ps, buffer and wire 50.3 ps
    [INFO FLW-0937] core_clk_out edge at 497.4 ps, mean register arrival 493.0 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold
     - Other
   * - clock tree and repair
     - +0.44 after repair
     - 20 ps margin met; 8,436 hold buffers (4,890 endpoints, nearly all scan inputs)
     - 8 min 27 s
   * - global route and repair
     - +0.11
     - 347 more hold buffers
     - overflow 0 on every layer, usage 14.3%, 546,802 um; 10 min 23 s
   * - detailed route
     - see final
     - see final
     - 10,132, 2,027, 1,629, 107, 58, ... 1, 0 violations over 17 iterations; 1 h 20 min
   * - final report (``6_finish.rpt``), no ECO
     - -48.96, TNS -178.8
     - +2.43
     - 41,240 instances (5 macros, 8,055 taps, 13,479 repair buffers), 73,496 um2 (67%); 199 supply vias removed beside west M4 pins

The setup misses are 17 endpoints, every one a lane port register of the NE or SE lane
(``lane_row_key0`` and ``lane_row_key1``), read from the filled database with the ECO's SPEF in
a scratch session; the worst, ``u_lane_port_ne.lane_row_key1[6]`` at -49.0 ps, starts at
``u_distributor.read_select[0]``: the path's clock arrives at 519.6 ps at the
distributor and at 430.0 ps at the NE port register on the extracted parasitics, so the row gate
is again some 90 ps early after routing, and the path itself runs through RVT and LVT cells with
two buffers of fanout 71 and 68.

The Vt-swap ECO
---------------

The final stage first ran with the lane's ECO (``flow/bfp_lane/eco.tcl``) after the supply-via
rule. Its first attempt stopped with signal 11 in ``sta::Path::vertex``: the ECO read paths from
``find_timing_paths`` after a swap had updated the timing, which frees them; it now takes the
candidates of a round before the first swap. The second attempt reported:

::

    eco: before, setup WNS -48.96 ps, hold WNS 2.43 ps
    eco: setup round 1, 94 cells to a faster Vt, setup WNS -1388.73 ps, hold WNS 2.43 ps

The same script run in a scratch session on the same filled database and the same SPEF swapped
the same 94 cells and ended at +6.40 ps of setup with hold at +2.43 ps. What differs in the flow's
session was not found, and the top's final stage now runs without the ECO
(``flow/bfp_top/final_eco.tcl``). The run above is that final stage. A result from the scratch
session is not a flow result and was not used.
