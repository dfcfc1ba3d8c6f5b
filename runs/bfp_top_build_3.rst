Top build 3, lane ECO margin, top sign-off run 4
================================================

Build 3 is build 2 (``runs/bfp_top_clock_1.rst``) rerun from its clock tree with the scan order
fix of 41265a9 and the ECO of 7e86bc0, plus the shared ECO of 2437a3a. Its clock tree and global
route were made by a run that stopped in detailed routing; their stamps matched their inputs,
so this build resumed at detailed routing. The lane was rerun from its final stage only.

Lane
----

``flow/common/eco.tcl`` now serves both levels. At the lane it keeps 12 ps of hold and a 12 ps
setup guard, since flat timing on build 2 read hold 6.6 ps worse inside the lane copies than
the lane alone. Its log (lane final stage)::

    lane eco: before, fast: setup WNS 174.65 ps, TNS 0.00 ps, 0 endpoints; hold WNS 4.44 ps, TNS 0.00 ps, 0 endpoints
    lane eco: after, slow: setup WNS 15.51 ps, TNS 0.00 ps, 0 endpoints; hold WNS 31.62 ps, TNS 0.00 ps, 0 endpoints
    lane eco: 0 cells to a faster Vt (0 undone for hold), 43 to a slower Vt (0 undone for setup), 0 clock-network cells on failing paths left alone, 92 s

The worst lane hold (+4.7 ps) is the ``scan_in[0]`` input port path, whose cells are already RVT.
The configuration-queue-to-SRAM paths went from +4.7 to +12.1 ps in the lane alone. The lane's
Liberty views came out byte for byte the same, so the top kept its clock tree.

Lane sign-off run 7: SIGNOFF PASS, 28 groups (setup +15.5 ps, hold +4.7 ps, power 51.78 mW).
``make check-scan-lane``: 4 chains pass. ``make check-vt-lane``: 10.88% SLVT cells.

Top flow (build 3)
------------------

* clock tree: 3,840 hold buffers; global route: 327 more, overflow 0 on every layer;
  chains 16 to 21 restitched (4,956 flops, 39 chain buffers removed);
* detailed route: 0 violations (1 h 14 min at 8 threads);
* final stage ECO::

    top eco: before, slow: setup WNS 5.83 ps, TNS 0.00 ps, 0 endpoints; hold WNS 21.36 ps, TNS 0.00 ps, 0 endpoints
    top eco: before, fast: setup WNS 244.29 ps, TNS 0.00 ps, 0 endpoints; hold WNS 7.30 ps, TNS 0.00 ps, 0 endpoints
    top eco: core_clk_out_buffer as BUFx4f_ASAP7_75t_L, edge minus mean slow -31.4, fast +11.2 ps
    top eco: core_clk_out_buffer as BUFx4f_ASAP7_75t_R, edge minus mean slow -16.0, fast +15.7 ps
    top eco: core_clk_out_buffer as BUFx4f_ASAP7_75t_SL, edge minus mean slow -40.7, fast +8.3 ps
    top eco: core_clk_out_buffer stays BUFx4f_ASAP7_75t_R, worst corner 16.0 ps from the mean
    top eco: 5 drivers to a faster Vt for slew; left over:
    top eco: after, slow: setup WNS 5.77 ps, TNS 0.00 ps, 0 endpoints; hold WNS 21.36 ps, TNS 0.00 ps, 0 endpoints

Top sign-off run 4 (build 3)
----------------------------

``signoff run signoff/bfp_top.toml -j 8 --record``: SIGNOFF FAIL. 28 groups pass, including
structure and constrained (closed by 41265a9), slack (setup +5.8 ps, hold +1.9 ps), macros,
lvs, drc, clocks, ir, gatesim 24 of 24, goals; power 236.47 mW. One fails::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst place11466/A 0.3551 ns (at most 0.32), place11364/A 0.3502 ns (at most 0.32)

The four pins (place11466/A, place11364/A, place11412/A, place11529/A) are the far ends of
two-pin wires between buffers that repair placed, driven by place11467, place11365, place11413
and place11530. The ECO took those drivers from LVT to SLVT, and printed no leftover, but its
slew report came after the swaps without a full timing update, so it read stale values. A
session of its own on the final database with sign-off's SPEF (one corner and two corners alike)
reads the same 355.1 ps as sign-off, and, with the four drivers swapped by hand:

.. list-table::
   :header-rows: 1

   * - driver
     - place11466/A
     - place11364/A
     - place11412/A
     - place11529/A
   * - BUFx3 LVT (before the ECO)
     - 365.9
     - 364.0
     - 342.7
     - 342.6
   * - BUFx3 SLVT (build 3)
     - 355.1
     - 350.2
     - 331.7
     - 331.6
   * - BUFx6f SLVT
     - 326.1
     - 312.5
     - 301.3
     - 301.8
   * - BUFx12f SLVT
     - 312.5
     - 294.6
     - 287.0
     - 287.7

So upsizing alone leaves little margin; the wire itself needs a buffer at its middle, placed and
routed incrementally, which the ECO does not do yet. Not done in this build.

Own checks on build 3
---------------------

* ``make check-flat``: FLAT TIMING MISSED. Hold clean in all four sessions (worst +4.3 ps, SS
  ``scan``; inside the lane copies +4.7 ps at FF, -1.9 ps in build 2). Setup -4.6 ps at SS in
  ``func`` on one path: ``scan_in[4]`` through ``wire9329`` and ``place12583`` (BUFx5 LVT,
  40.9 fF) across the die to the NE lane's ``scan_in[0]``; the wire and ``hold4546`` together
  take 308.3 ps. Build 2 read +2.1 ps on the same path. Forwarded clock at the pin: -16.2 ps at
  SS, +15.6 ps at FF (window 30 ps), a pass; build 2 read -36.7 ps.
* ``make check-scan-top``: SCAN PASS, 22 chains, 23,072 flops.
* ``make check-reset``: pass. ``make check-vt-top``: 5.45% SLVT cells.
* ``make check-pll-ir``: PLL IR PASS (VDD 0.266%, VSS 0.760%).
* ``make report-lane-ports`` on the routed database: 30 um aim met by all four lane copies.

* ``make report-clock-groups``: ran to its end (CLOCK GROUPS DONE); 4,167 hold buffers in the
  routed database, leading to 2,581 endpoints. Its tables were not read into this record.

Not run on build 3: ``make layout-checks`` and ``make check-top-floorplan``.
