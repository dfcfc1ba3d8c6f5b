Top run 2: own lane port registers, clean placement checks
==========================================================

This run repeats the first placement of ``bfp_top`` with three changes: every lane keeps its own port registers, every input has an input delay, and the top's scan swap and chains come from the common scan script. The lane was placed again first with the merged script, and its placed database came out byte for byte the same as before (same MD5, chains of 1,133, 1,133, 1,133 and 1,130 flops), so the lane abstract and views are those of run 1. The flow is ``make top-place`` and the figures come from ``make top-timing`` and ``make top-checks``, which read the committed ``constraints/bfp_top_func.sdc`` on the placed database with placement parasitics and ideal clocks.

Cause and fix
-------------

Lane port registers. Flat synthesis merged the registers that all four ``bfp_top_lane_port`` instances load alike, the lane reset copy, the order copy and the order and configuration valids, so three lanes were driven from another lane's register. A ``keep`` attribute on a variable does not help, because Yosys keeps the wire and still merges the flop that drives it. We tried this on a small case with ``read_slang`` and Yosys 0.69. The attribute on the ``always_ff`` block does help, because yosys-slang puts it on the flop cells and ``opt_merge`` leaves cells with ``keep`` alone. The three blocks now carry ``(* keep *)``. Flops with a constant input are still removed, so each lane keeps 21 of its 28 order bits, as before. The netlist ``1_2_yosys.v`` now has 267 flops in every lane port:

.. list-table::
   :header-rows: 1

   * - Flops in ``1_2_yosys.v``
     - Run 1
     - Run 2
   * - ``u_lane_port_nw``, ``ne``, ``sw``, ``se``
     - 244, 264, 245, 243
     - 267, 267, 267, 267
   * - ``lane_rst_n``, ``lane_order_rank``, ``lane_order_valid``, ``lane_cfg_valid``
     - only in NW, NE, SW and SW
     - in every lane port
   * - all flops of the top
     - 4,884
     - 4,956

Placement checks. ``rst_n``, ``ref_rst_n``, ``fab_rst_n`` and ``scan_en`` had a ``set_max_delay`` but no input delay, so the timer started no path there and left about 4,900 endpoints unconstrained, most of them scan enables. Each reset now has 30% of the period of the clock that samples it, counted from the mean clock arrival like every other budget, and keeps its bound and its dropped hold check. ``scan_en`` takes 30% of the core period in mode ``func``, like ``scan_mode``. The lock bound stays as it was, from ``u_pll/lock``, because sign-off accepts the asynchronous pin of a black box only in that form. The timer warns that the pin is no valid start point, since the PLL Liberty has no arc on lock, but it starts an unclocked path there and times it against the bound. The other two ways out failed. A clocked arc for lock breaks the requirement that lock is asynchronous and the project's own PLL view check. An input delay on the pin fails sign-off (``sdc: no_help``), and a bound to the synchronizer's D pins alone leaves both D pins unconstrained in sign-off (``constrained: endpoints``).

So ``check_placed.tcl`` now notes, rather than fails, three findings that are not faults. These are the start point warning on a black box output with no arc, the two lock endpoints whose worst path starts at that pin and is timed against a ``set_max_delay``, and the forwarded clock port ``core_clk_out``, which ``check_setup`` lists as an output without a delay. Every other warning still fails. Unclocked paths from an input port without an input delay also still fail, and the checker failed as it should on the run 1 database with the run 1 constraints (13,924 findings, among them the 4 inputs without an input delay and their scan enables). The forwarded clock window is now set only once the clock tree is built, as in sign-off, because before that it is measured on an ideal clock net and the timer takes the buffer output as no endpoint. The repair buffers added in placement had no supply connection, so the top now runs ``connect_supplies.tcl`` after detailed placement, as the lane does.

Scan script. ``flow/bfp_top/scan.tcl`` is gone. The common script swaps falling-edge flops for SDFL, finds a flop's clock root through macros as well as ports, and stitches each clock domain with falling-edge flops first and no chain ending on a synchronizer's first stage.

Results
-------

.. code-block:: text

   placed core_clk: setup WNS 59.7 ps, TNS 0.0 ps, 0 of 8734 endpoints failing
   placed path delay: setup WNS -118.2 ps, TNS -71811.3 ps, 1268 of 16481 endpoints failing
   other lane port registers to the ne lane pins: no timed path
   CHECKS PASSED: .../constraints/bfp_top_func.sdc, check_setup, placement, 5 macros, supplies

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup WNS, ``core_clk`` / ``fab_clk`` / ``ref_clk`` (ps)
     - +78.4 / +224.8 / +1,300.9
     - +59.7 / +222.3 / +1,297.2
   * - setup WNS, path delay group (ps)
     - -256.5 (forwarded clock window)
     - -118.2 (``scan_en`` to the south station)
   * - hold WNS at FF, before repair (ps)
     - +84.1
     - -0.2 (``row_data[83]`` into its port register)
   * - scan chains 16 to 19, 20, 21 (flops)
     - 944, 944, 944, 943, 1,090, 19
     - 962, 962, 962, 961, 1,090, 19
   * - longest lane port register to lane pin wire (um)
     - 234, from another lane's register
     - 23.7 SW, 66.4 SE, 105.7 NW, 164.3 NE, own registers only
   * - ``make top-checks``
     - failed, 13,932 findings
     - passed, with 7 notes
   * - design area (um2, macros included)
     - 72,402
     - 72,431

The wire lengths are the distance between a register's output pin and the lane pin it drives. No lane pin is reached from another lane's port register. The worst lane crossing is the NE reset copy at +287.6 ps over 73.4 um. The longest is ``u_lane_port_ne.lane_row_enable[6]`` at 164.3 um with +572.9 ps, because the placer pulls the NE and NW row registers toward the distributor.

Not run or not met
------------------

The ``scan_en`` bound of one core period fails by 118.2 ps at 1,268 scan enables, mostly in the south station. It was not timed at all before this run, and placement has not repaired it yet. ``scan_en`` is constant in both sign-off modes, so this bound only steers the flow. Hold at FF misses by 0.2 ps on west row inputs, with ideal clocks and before hold repair. The NE and NW port registers are not beside their lane pins. The forwarded clock window is not measured at placement. Clock tree, routing, DRC, IR drop and the signoff command's whole run were not run. The signoff command was run early on the run 1 netlist and on this netlist with the new constraints, and kept all 46 items of lock, exceptions, constrained and sdc. The figures rest on a lane abstract from a placed lane with ideal clocks, so they are estimates.
