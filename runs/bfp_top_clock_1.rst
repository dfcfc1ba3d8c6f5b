Top clock structure, forwarded clock and lane port placement
============================================================

This record covers the top's second clean-flow build (build 2), which starts from clean build 1
(7e90bd5, ``runs/signoff_clean_1.rst``) with these changes:

* the lane abstracts obstruct the whole outline, and the top takes the routed lane's master
  before routing and checks it before global and detailed routing (``flow/bfp_top/lane_master.tcl``);
* each lane port register gets a placement region on its own lane's spine-facing edge, in the
  band that holds its pin (``flow/bfp_top/post_macro_place.tcl``);
* the scan chains are restitched along the built tree and hold repair uses margins by class
  (``runs/bfp_top_hold_1.rst``);
* ``core_clk_out`` is taken from the tree node whose edge, measured where it leaves the pin,
  comes nearest the aim;
* the timing ECO runs in the final stage (``flow/bfp_top/eco.tcl``).

Lane master
-----------

The check of ``flow/bfp_top/lane_master.tcl``, run by hand on clean build 1's placed database
against the routed lane's new abstract, stopped as it should::

    [WARNING FLW-0994] lane master: obstruction on M1: 16998.964 um2 in the database, 17102.763 um2 in the LEF, 17102.763 um2 in either
    ... (the same on M2 to M6 and the six threshold layers)
    [ERROR FLW-0995] lane master: the database's bfp_lane differs from .../build/bfp_lane/views/bfp_lane.lef in 12 ways

After ``bfp_take_lane_master`` added the routed abstract's obstructions it read ``bfp_lane
matches ... (size, 287 pins, obstructions)``. In build 2 the placed abstract already has the
whole outline, so the clock tree stage found the master equal (FLW-0999) and global and
detailed routing checked it again (FLW-0996). Sign-off's macros and lvs pass on build 2.

Clock groups before
-------------------

``make report-clock-groups`` on clean build 1 (nominal arrival, mean over the group, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - SS
     - FF
   * - lane clock pins
     - 4
     - 205.6 (183.0 to 243.9)
     - 144.1
   * - ungated registers
     - 1,639
     - 479.4
     - 295.7
   * - distributor entry gates 0 to 3
     - 264 each
     - 501.0 to 503.2
     - 307.4 to 308.6
   * - west beat gate
     - 264
     - 494.1
     - 306.1
   * - lane port row gates NW, NE, SW, SE
     - 144 each
     - 491.4, 459.9, 512.1, 453.5
     - 304.3, 281.2, 324.3, 276.5
   * - all top registers (A)
     - 3,847
     - 487.5
     - 300.9

Every clock gate hangs straight off the ungated root, so paths between groups get a common-path
credit of 3.5 ps at SS and 2.5 ps at FF, and 7 to 49 ps only where two gates share a deeper
trunk. The worst cross-group paths were the setup miss from ``u_distributor.read_select[0]``
(ungated, launch 499.1 ps) into the SE row gate's ``lane_row_key0[17]`` (capture 422.6 ps),
-4.2 ps, and the hold misses on scan hops from the SE row gate into the SW row gate (launch
about 260 ps, capture 346 ps at FF), -6.3 ps. The SE and NE row gates' registers, which sat up
to 175 um from their lanes, were clocked 26 to 34 ps before the ungated mean.

The forwarded clock was read at the wrong place. Its buffer sat at a tree node 164 um from the
west pin, and the wire to the pin added about 95 ps at SS:

.. list-table::
   :header-rows: 1

   * - Corner
     - Buffer output minus A
     - Pin minus A
   * - SS
     - -57.8
     - +37.2
   * - FF
     - -42.5
     - +43.8

The specification's window applies at the pin, so clean build 1 missed it late by 7 and 14 ps,
not early by 58.

Lane port registers before and after
------------------------------------

``make report-lane-ports`` (largest and mean distance from a port register to the lane pin it
drives or reads, um):

.. list-table::
   :header-rows: 1

   * - Lane copy
     - Clean build 1, routed
     - Build 2, placed
   * - NW
     - 143.2, mean 22.1
     - 25.7, mean 6.1
   * - NE
     - 174.8, mean 64.3
     - 26.3, mean 6.6
   * - SW
     - 92.7, mean 17.1
     - 18.9, mean 6.3
   * - SE
     - 127.9, mean 55.1
     - 18.1, mean 5.9

In NW and NE the largest distance is one of the three flags per lane that reach their pin
through the reset's AND gate (``result_valid``, ``row_credit``, ``cfg_credit``); the registers
reached through buffers and inverters lie within 15.9 to 21.6 um of their pins in every copy.

Clock groups after
------------------

``make report-clock-groups`` on build 2 (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - lane clock pins
     - 210.3 (197.7 to 219.0)
     - 144.5
   * - ungated registers
     - 465.0
     - 284.3
   * - distributor entry gates 0 to 3
     - 469.8 to 479.5
     - 282.5 to 289.3
   * - west beat gate
     - 488.0
     - 296.2
   * - lane port row gates NW, NE, SW, SE
     - 484.6, 456.9, 472.0, 444.9
     - 293.0, 276.1, 289.5, 268.6
   * - all top registers (A)
     - 470.1
     - 285.7

The tree keeps its shape: the tree builder's H-tree with the latency balancer's delay chains on
its branches, every clock gate off the root, and delay buffers ahead of the gates that the
estimate finds early (``flow/bfp_top/post_cts.tcl``). The common-path credit between groups is
still 3.4 ps at SS. The worst cross-group setup path is now +12.5 ps (distributor into the NE
configuration gate), and no cross-group hold path fails. A trunk shared by gated and ungated
groups, with branches that split late, was not built; with the chains now ordered along the
tree the scan hops no longer cross groups, and what the shallow sharing still costs is the
derate on the input ports' paths (``runs/bfp_top_hold_1.rst``).

Forwarded clock. The flow tried the ten tree nodes whose edge a linear model put nearest the aim
of A + 40 ps at the estimate and kept ``delaynet_5_core_clk``, 208.6 um from the pin, at
507.2 ps against A = 465.9 ps. The estimate read the long wire some 70 ps slow, and the routed
edge came out early:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pin minus A, build 2
     - Same database, pin buffer RVT
   * - SS
     - -36.4
     - -21.0
   * - FF
     - +6.5
     - +10.9

The ECO now tries each Vt of the pin buffer and keeps the one whose worst corner lies nearest A
(7e86bc0); on a copy of build 2 it kept RVT. Build 2 itself was finished before that step
existed, so its own figure is the miss at SS.

Sign-off and own checks on build 2
----------------------------------

Top sign-off run 3 (``signoff run signoff/bfp_top.toml -j 8 --record``) on build 2:
SIGNOFF FAIL with 26 groups passing, among them slack (setup +12.5 ps at SS, hold +3.3 ps at
FF), macros and lvs, which failed on clean build 1, drc (228 of 1,140 windows), clocks, ir,
gatesim (24 of 24) and goals (die 110,195 um2 against 110,200). It fails:

* structure: 16 undriven nets and pins, ``output1421.A`` and 15 more, the ``scan_out`` port
  buffers of the lanes' chains (``runs/bfp_top_hold_1.rst``);
* constrained: ``scan_out[0]`` to ``[15]`` unconstrained in both modes, for the same reason;
* electrical: 7 pins over the 320 ps slew limit at SS (1 at TT) in both modes, worst
  ``place11520/A`` at 347.4 ps and ``_22922_/A`` at 345.7 ps.

Power on the workload 236.4 mW, IR passes, and ``make check-pll-ir`` reads 0.27% on VDD and
0.76% on VSS at the PLL's pins. The run renewed the top's rows of ``runs/signoff.csv``.

Lane sign-off run 6 (the lane of clean build 1, its views with the whole-outline
obstructions, the testbench of 353c46b) is SIGNOFF PASS with 29 groups, its figures equal to run
5's, and the die goal of 17,110 um2 passes (17,102.8 um2).

Flat timing (``make check-flat``): top-level paths meet setup and hold at both corners, setup
+2.2 ps at SS (``scan_in[4]`` into the NE lane) and hold +11.4 ps at SS. Hold at FF is -1.9 ps
in both modes on 8 paths inside the NE and SE lane copies, from the configuration queue's
``stored[16]`` to the SRAMs' write data, where the lane alone reads +4.7 ps. Paths through the
lane pins:

.. list-table::
   :header-rows: 1

   * - Orientation
     - Setup, SS ``func``
     - Hold, FF ``func``
   * - R0 (NW, SW)
     - +73.6
     - +14.8
   * - MY (NE, SE)
     - +2.2
     - +13.2

``make check-top-floorplan`` passes with the new rule on lane port registers, ``make
check-scan-lane``, ``check-reset``, ``check-vt-lane``, ``check-vt-top`` (SLVT 5.5% of the top's
cells) and ``check-loop`` pass, and ``make check-scan-top`` fails on the 16 broken chains of
``runs/bfp_top_hold_1.rst``.
