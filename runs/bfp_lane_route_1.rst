Lane run 1 to GDS
=================

The first pass of ``bfp_lane`` from synthesis to GDS and the routed timing views, at commit 8f51ed7 for the flow and 2bbcf7a for the RTL (``make lane-gds lane-views``, eight threads, about 2 h 25 min on the shared machine). It is the first run with the selectivity-loop fix in the lane grant. The SRAMs' clock pins come off the clock before the tree is built and hang on the nearest leaf of the register tree afterwards (``build/bfp_lane/reports/asap7/bfp_lane/base/4_sram_clocks.txt``); the SDC is then read again, so the port budgets count from the mean register arrival, and timing is repaired.

.. image:: bfp_lane_route_1.png
   :width: 300

The picture shows the two SRAM columns at the west edge, the channel between them and the logic towards the pins on the east edge. M5 and M6 straps cross the whole outline.

Results
-------

The flow's own figures, from one extracted corner in its final report (``6_report.json``); sign-off's figures are in ``runs/bfp_lane_signoff_1.rst``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Other
   * - placement
     - not measured in this run
     - not measured
     - not repaired
     - 4,529 flops, 69 clock gates, chains 1,133, 1,133, 1,133, 1,130
   * - after the clock tree and repair
     - +0.2
     - 0
     - +15 margin met, 4,840 hold buffers
     - SRAMs on leaves 5 to 57 um from their drivers
   * - global route and repair
     - -3.2 (one clock-gate enable)
     - -3.2
     - 200 more hold buffers
     - overflow 0, usage 18.1%
   * - detailed route, final
     - +2.7
     - 0
     - +3.3, no violation
     - 6 DRC markers left, 292,705 vias

Instance area is 9,685 um2 (57.0% of the core with the SRAMs), of which 4,067 um2 standard cells. The design has 4,529 flops, 14,383 combinational cells, 6,380 repair buffers (mostly hold), 642 clock buffers and 343 clock inverters.

The router stopped after its 64th iteration with six markers, all alike:

::

    violation type: Metal Spacing
        srcs: inst:g_bank\[6\].u_bank.u_ram.u_ram net:g_bank\[4\].u_bank.read_data\[0\]
        bbox = (16.6960, 42.5760) - (16.7200, 42.6240) on Layer M4

Cause: the floorplan stacks the four SRAMs of a column with no gap (one every 42.0 um), and ``rd_out[0]`` is the lowest pin of each SRAM, 0.048 um above its bottom edge. Its M4 wire leaves the pin right beside the SRAM below, whose obstruction it cannot clear. The fix is a gap of one row or more between the SRAMs of a column in ``flow/bfp_lane/floorplan.py``, which adds up to 1.6 um to the lane's height; it needs a new run from the floorplan and was not made in this session.

What was not checked here: the hold figures above come from the flow's single extracted corner; sign-off's slow and fast corners follow in the sign-off record. The routed views in ``build/bfp_lane/views`` were written one corner a session from the routed database and its SPEF.
