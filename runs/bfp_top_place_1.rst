Top run 1: first placement
==========================

This is the first placement of ``bfp_top``, with ``FILTER_SLOTS`` at 7, the lane abstract written from the lane's placed database (100.386 x 169.290 um, before its clock tree) and the committed PLL views. The flow is ``make top-place``, and the figures come from ``make top-timing``, which reads the committed ``constraints/bfp_top_func.sdc`` on the placed database with placement parasitics and ideal clocks. The picture ``bfp_top_place_1.png`` shows the outline, the cells and the M5 straps. The four lanes are the empty blocks and the PLL is the gap at the south end of the spine.

The die is 290.898 x 378.810 um (aspect 1.302). The spine came out at 82.080 um, set by the south edge, where 272 bus pins, the control pins and the PLL must fit side by side. At that width two stacked lanes and the 11.958 um mid channel are too short for an aspect of 1.3, so the floorplan script adds a 14.2 um strip at the north and south edges.

Cause and fix
-------------

The first two attempts stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (41).
   [ERROR DPL-0033] detailed placement checks failed.

All 41 cells were station flops in the top row of their region, which the legalizer fills but the legality check rejects. Snapping the regions to the row grid did not help (50 cells before, 41 after). The station regions now guide global placement only, and ``pre_detail_place.tcl`` removes them before legalization. The stations stay where global placement put them (station 1 at y 376 to 382 um, station 2 at 44 to 51 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Regions kept to legalization
     - Regions removed first
   * - detailed placement
     - failed, DPL-0008 (41 cells)
     - passed, no violation
   * - placed cells (with taps and repair buffers)
     - 31,096 after global placement
     - 31,257
   * - design area (um2, macros included)
     - 72,386
     - 72,402

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (macros, buffers and ties included)
     - 20,235 (18,629 logic, 1,600 buffers, 1 tie, 5 macros)
   * - flops, clock gates
     - 4,884, 13
   * - scan chains 16 to 19, 20, 21 (flops)
     - 944, 944, 944, 943, 1,090, 19
   * - setup WNS / TNS, all groups (ps)
     - -256.5 / -256.5
   * - setup WNS, ``core_clk`` / ``fab_clk`` / ``ref_clk`` (ps)
     - +78.4 / +224.8 / +1,300.9
   * - hold WNS at FF, before repair (ps)
     - +84.1
   * - station 1 to station 2 (worst, longest)
     - +514.9 ps over 329 um, +558.4 ps over 335 um
   * - lane port to statistics (worst)
     - +118.5 ps (SW lane port, 715 ps of data path)

The only failing endpoint is the window on the forwarded clock (``core_clk_out``), which is measured here on the unbuffered core clock net of 1,650 sinks. It cannot be judged before the clock tree. The worst register path is inside the distributor, from ``read_select[3]`` to ``sample_count[4]``.

The statistics block was placed at mid-height among the four lane ports, so the 190 um wire from the statistics to the southern lane pins did not appear. The long wire moved elsewhere. Synthesis merged the lane port registers that all four ports load alike, so one register drives the same pin of every lane. ``lane_order_rank`` lives only in ``u_lane_port_ne``, ``lane_rst_n`` only in ``u_lane_port_nw`` and ``lane_order_valid`` and ``lane_cfg_valid`` only in ``u_lane_port_sw``. The longest such wire runs 234 um from ``u_lane_port_ne.lane_order_rank[4]`` to ``u_lane_ne/order_rank[4]`` (+426 ps), and ``lane_rst_n`` reaches the NE lane with +254 ps. All of them meet timing with ideal clocks, but each lane no longer has its own register beside its pins.

Not run or not met
------------------

Clock tree, routing, DRC, IR drop and the signoff command were not run. Routing congestion was not estimated. ``make top-checks`` fails on the SDC as read by the checker. It reports ``u_pll/lock`` as no valid start point, the forwarded-clock window on a buffer pin that is no endpoint, missing input delays on ``rst_n``, ``ref_rst_n``, ``fab_rst_n`` and ``scan_en``, and 4,907 unconstrained endpoints, nearly all of them SE pins (13,932 findings in all). The figures rest on a lane abstract from a placed lane with ideal clocks, so they are estimates.
