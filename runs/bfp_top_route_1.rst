Top run 4 to GDS
================

The first pass of ``bfp_top`` from synthesis to GDS, at commit d191359 for the flow up to global routing and dcff455 for the final stage (``make top-final``, eight threads, beside the lane's runs). The front stages take the placed lane's views, the clock tree and routing the views written from the lane after its clock tree (``make lane-views-cts``), and sign-off and the flat timing the routed lane's.

What changed since the clock tree trials
----------------------------------------

* PLL pin access. A test layout of the PLL and six buffers, routed by the same OpenROAD, gave the same ``DRT-0073`` at once, which made the cause quick to find. With M6 obstructed over the whole PLL, the router has no room for a via on any pin, and an M6 window above the pins cleared the error. The routed test then showed M5 spacing markers between each pin and the M5 obstruction, which was cut back only 36 nm, while the kit wants 72 nm to metal wider than 25 nm. The LEF now opens M6 in a band above the pin row and cuts M5 back 96 nm on each side and 72 nm below each pin. The test layout then routed with 0 markers with the PLL on the M5 tracks, and with 9 markers 24 nm off them, where the floorplan never puts it (the pin openings are in the PLL's LEF, ``views/bfp_pll.lef``).
* The PLL's ``clk_out`` is ``USE SIGNAL`` in the LEF, so the clock tree builder takes the core clock net (``CTS-0007 Net "net1415" found for clock "core_clk"``) and balances the lanes' clock pins by the insertion delay in their views (57 delay buffers).
* Reset bounds. After the tree the core clock reaches the registers about 540 ps late, and the reset budget counts from that arrival, so a bare one-period bound left the ``rst_n`` wire 48 ps (-27.6 ps at SS). Each reset bound now adds the latest mean register arrival (+661.9 ps on the same tree).
* ``core_clk_out``. Its buffer now moves next to the driver of the ungated core tree whose edge, with the buffer's delay, comes nearest the mean register arrival. The port registers sit on a gated tree, so that driver is 138.5 um from the port, and the buffer drives the wire to the port. A first try that kept the buffer at the port put its edge at 576.8 ps against a mean of 538.6 ps. Now:

  ::

      [INFO FLW-0935] core_clk_out_buffer on clknet_3_4_0_net1415_regs, driven at 500.7 ps against a mean register arrival of 537.3 ps, 138.5 um from the port
      [INFO FLW-0936] core_clk_out edge at 542.9 ps, mean register arrival 537.1 ps

* Hold. The first tree stopped in hold repair at the resizer's limit of 20% of the cells in buffers (``RSZ-0060 Max buffer count reached``, 6,489 hold buffers, -31.6 ps left). The worst paths are scan-in paths between a register of a gated tree and one of the ungated tree, which share only the root buffer: at SS the gated lane-port registers see the clock at 453 ps early and the ungated ones at 590 ps late, and the 5% derate acts on all of both paths. The limit is now half the cell count. Stitching the chains by clock tree after the tree would need far fewer buffers, and was not tried.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold
     - Other
   * - placement
     - +63.6, TNS 0
     - not repaired
     - die 290.358 x 378.000 um, 31,366 instances, 22 chains
   * - clock tree and repair
     - +1.9
     - 20 ps margin met, 8,730 hold buffers
     - core clock: registers about 540 ps, 57 delay buffers
   * - global route and repair
     - +1.7
     - +15.9, 190 more hold buffers
     - overflow 0, usage 14.3%, 548,041 um, 41,368 standard cells
   * - detailed route
     - see final
     - see final
     - 10,497, 2,069, 1,730, 124, ... 2 violations, then 0 at the end of the router's iterations (``5_2_route.log``)
   * - final report, without the ECO
     - -59.0, TNS -1,240.2
     - -11.7
     - 41,368 standard cells, 73,519 um2 of instances

The final stage ran with the recipe that was in force when ``make top-final`` started, so without the setup ECO and without the supply-via rule of ``flow/bfp_top/final_eco.tcl``, which were added while the router ran. Setup fell from +1.7 ps at global route to -59.0 ps on the extracted parasitics, and hold from +15.9 to -11.7 ps. These paths were not read in this session.

What was not run
----------------

The final stage with the ECO, the top's GDS (``make top-gds``), the top's sign-off run, the flat timing across both levels (``make check-flat``), the IR at the PLL pins and the top's own checks on the final netlist: the session ended first. The top's clock tree and routing used the lane views written after lane run 2's clock tree (``build/bfp_lane/views_cts``), in which the SRAM clock pins were left unconnected; lane run 3 fixed the connection, so the top must be rebuilt from its clock tree against run 3's views (``make top-gds`` does so, since the views are an input of the clock tree stage).
