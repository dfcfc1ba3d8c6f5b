Lane run 2 to GDS
=================

The second pass of ``bfp_lane`` from synthesis to GDS and the routed views, at commit 0aa2872 for the flow up to the clock tree and d17604f for the ECO in the final stage (``make lane-gds lane-views``, eight threads, beside the top's runs). The RTL is the frozen RTL of the first run. It answers the three items that lane sign-off run 2 left open.

.. image:: bfp_lane_route_2.png
   :width: 300

Changes and why
---------------

* Routing: the first run left six M4 spacing markers where the SRAMs of a column abutted, between one SRAM and the ``rd_out[0]`` wire of the SRAM below (``runs/bfp_lane_route_1.rst``). The floorplan now starts every SRAM on a row, 157 rows (42.39 um) above the one below, a 0.39 um gap. The core grows from 168.21 to 169.29 um and the width shrinks from 100.386 to 100.116 um at the same 52% start.
* Clocks: an SRAM clock pin is 25 fF, the load of about fifty flop clock pins. Hung straight on the nearest leaf, two SRAMs on one leaf gave 90 ps of slew at that leaf's flops at SS (clock tree estimate), and in the first run a leaf 56.6 um away gave 80.4 ps at TT in sign-off. Each SRAM now gets a clock buffer of its own at its pin, of the leaf driver's size, on the net that drives the leaf with the pin nearest the SRAM, so it sits at leaf depth (``flow/common/sram_clock.tcl``). On the same tree the slowest ``read_pending`` clock pin went from 89.7 to 23.8 ps at SS.
* Electrical: the chains are stitched after the port buffers go in, so ``scan_out[0..2]`` were driven straight from flops. The scan script now puts a ``BUFx2_ASAP7_75t_R`` at each ``scan_out`` it connects (``FLW-0907 scan: scan_out[0] gets port buffer``).
* Setup ECO: after routing, the lane read -7.25 ps at SS on its extracted SPEF. The resizer found nothing to repair without the SPEF, since extraction alone does not reach the timer, and crashed in ``repair_timing`` with it (signal 11). ``flow/bfp_lane/eco.tcl`` now swaps the cells of every path within 2 ps of failing to their SLVT twins, which keep footprint and pins, so the routing stands:

  ::

      eco: setup WNS before -7.25 ps
      eco: round 1, 37 cells to SLVT, setup WNS 3.36 ps
      eco: round 2, 0 cells to SLVT, setup WNS 3.36 ps

Results
-------

The flow's own figures (``6_report.json`` and the stage logs); sign-off's are in ``runs/bfp_lane_signoff_2.rst``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold
     - Other
   * - placement
     - not reported
     - not repaired
     - die 100.116 x 170.370 um, start utilization 52.0%, chains 1,133, 1,133, 1,133, 1,130
   * - clock tree and repair
     - +0.3
     - 15 ps margin met, 4,369 hold buffers
     - 8 SRAM clock buffers, nearest leaf pins 1.6 to 39.5 um away
   * - global route and repair
     - -7.0 (one clock-gate enable)
     - 57 more hold buffers
     - overflow 0, usage 18.2%, 215,414 um
   * - detailed route
     - -3.6 (final report without the ECO)
     - +5.2
     - 0 DRC markers after 13 iterations (8,776, 1,274, 920, 31, 14, ... 0), 0 antenna violations
   * - final, with the ECO
     - +3.4
     - +8.6
     - 30,798 standard cells, 9,635 um2 of instances (56.8% of the core), 37 cells moved to SLVT

Compared with the first run: DRC markers 6 to 0, setup +2.7 to +3.4 ps, hold +3.3 to +8.6 ps (flow's own corner).

What was not checked here: the flow's final report times one extracted corner with the flow's SDC; the slow and fast corners of both modes come from sign-off. The ECO looks at setup only and adds no buffer, so a hold miss it could cause shows only in sign-off.

Run 3
-----

Lane sign-off on run 2 found its final netlist failing the workload (verdict beat 10 wrong) and its equivalence check (8 of 600 macro inputs differ, the SRAM clock pins). The SRAM clock buffers had been made through the timer's ``make_net`` and ``connect_pin``, which left the buffer outputs and the SRAM clock pins unconnected in the database, so every figure of run 2 above is void. The buffers are now made in the database, with a check that every SRAM clock pin is driven (commit 38ac3f4), and the lane ran again from its clock tree (run 3):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Other
   * - clock tree and repair
     - -1.6 (one endpoint)
     - 15 ps margin met, 4,459 hold buffers
     - every SRAM on a buffer of its own
   * - final, with the ECO
     - +5.8 (28 cells to SLVT)
     - -5.3
     - 30,881 standard cells, 9,641 um2, 0 DRC markers after detailed routing

Sign-off has not run on run 3: the session ended first. The hold figure is the flow's single corner, after the ECO, and is a miss until sign-off judges it.
