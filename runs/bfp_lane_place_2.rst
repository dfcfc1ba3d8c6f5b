Lane run 2: seven filter slots
==============================

This run repeated run 1 after ``FILTER_SLOTS`` went from 8 to 7, with the same flow settings and constraints. The picture ``bfp_lane_place_2.png`` shows its placement: the SRAMs (orange) in two columns on the west edge, the bank units in the channel between them, and the rest of the lane towards the pins on the east edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (8 slots)
     - Run 2 (7 slots)
   * - cells in synthesis, total
     - 24,105
     - 22,474
   * - logic cells (no buffers or ties)
     - 22,293
     - 20,825
   * - flops
     - 4,638
     - 4,529
   * - clock gates
     - 71
     - 69
   * - SLVT share in synthesis
     - 19.5%
     - 17.4%
   * - core (um)
     - 102.762 x 168.210
     - 100.386 x 168.210
   * - starting utilization (check script)
     - 0.519
     - 0.519
   * - pins on the east edge
     - 291
     - 285
   * - scan chains (flops)
     - 1160, 1160, 1160, 1158
     - 1133, 1133, 1133, 1130
   * - setup WNS / TNS, slow (ps)
     - +46.0 / 0
     - +35.2 / 0
   * - hold WNS, fast, before repair (ps)
     - -9.6
     - -7.8
   * - overflowed routing tiles
     - 0.65%
     - 0.55%
   * - design area (um2, SRAMs included)
     - 9,296
     - 9,105

The die is 0.54 um taller than the core at the north and the south (169.290 um in all). The plan's outline of about 96 x 176 um becomes 100.4 x 168.2 um, because the height is set by four stacked SRAMs (4 x 42 um) and the width then follows from 52%.

The worst setup path again ends in a bank unit, now at ``g_bank[5].u_bank.address[7]``, from ``u_config.u_queue.read_pointer[0]`` through 12 gates of configuration decode and the address select (+35.2 ps). The same start point drives the bank address clock gate enables (+48.7 ps). After the clock tree, a gate's clock arrives ahead of its flops, so the gating checks will lose some of this margin.

``scripts/check_floorplan.py`` passed on this database, and the scan SDC reads without an unmatched name. The CI checks still fail on the func SDC, as in run 1, with 4,598 unconstrained SE endpoints and ``scan_en`` without an input delay.

``make ci-lane`` from a copy of the checkout with no build folder took 723 s to the end of the floorplan check, and gave the same chains, utilization and check results. A second run in the working checkout gave the same slack to the picosecond. Nothing beyond detailed placement was run, so the clock tree, routing, DRC and IR drop are unchecked.
