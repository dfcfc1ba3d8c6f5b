make signoff from a clean checkout (clean build 1)
===================================================

``make signoff`` in a fresh clone of commit 7e90bd5 with an empty ``build/`` (a link to a folder
outside the clone, as for every build), eight threads a flow step, two of the project's targets at
a time. It started at 21:01 UTC and the top's GDS was written at 00:52. It ran:

* the lane from synthesis to GDS and its views, and the top's synthesis to placement beside the
  lane's back end;
* lane sign-off (run 4) beside the top's clock tree and routing;
* top sign-off (run 2) beside the layout checks (``check-flat``, scan, reset, SLVT, loop and both
  floorplan checks), then ``check-pll-ir`` and ``make handoff``.

Two earlier starts of the same session stopped in their first minutes and were discarded: the
top's synthesis named lane views under ``build/bfp_top/scratch`` that nothing makes (the choice
read what ``build/`` held when make parsed ``top.mk``), and under ``make -j2`` the flow's own
targets on one command line ran in parallel. 7e90bd5 fixes both: the top takes the placed lane's
views whatever ``build/`` holds, the flow's targets run one at a time, and no stage lists files
read from ``build/`` at parse time, since that list differed between a clean build and a later one.

Changes that reach the layout since the last routed levels (8d7c070):

* assertions hold from the first reset on (e5f39cd, ``runs/rtl_random_start.rst``);
* repair aims past zero: lane setup 30 ps, top setup 50 ps, top slew and capacitance 20%
  (``flow/bfp_lane/backend.mk``, ``flow/bfp_top/config.mk``);
* unread scan inputs get a port buffer before stitching (``flow/common/scan.tcl``): the lane's
  ``scan_in[3:0]`` and the top's ``scan_in[21:16]``.

The lane
--------

See ``runs/bfp_lane_signoff_4.rst``: final report setup +15.51 ps, hold +2.97 ps; sign-off run 4
failed only on two pending rows that no longer had a miss under them and on the recorded figures;
run 5 on the same build, with those rows removed and ``--record``, is SIGNOFF PASS.

The top: flow
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold
     - Other
   * - plan
     - 
     - 
     - die 290.898 x 378.810 um (110,195 um2), aspect 1.302, mid channel 11.838 um
   * - placement (slew and capacitance margins 20%)
     - 
     - 
     - repair_design: 33 slew and 4 capacitance violations, 72 buffers in 33 nets
   * - clock tree and repair (setup margin 50 ps)
     - 
     - 20 ps margin met, 8,506 hold buffers
     - delay buffers ahead of the NE and SE row gates (53.8 and 58.1 ps early, then 503.3 and 498.9 ps against 510.1 ungated) and of the west beat gate (20.5 ps early); ``core_clk_out`` edge at 473.3 ps against a mean register arrival of 483.0 ps; 7 min 47 s
   * - global route and repair
     - worst slack +50.02 ps, TNS 0
     - 
     - overflow 0, usage 14.11%, 543,844 um; 15 min 38 s
   * - detailed route
     - 
     - 
     - 11,778, 2,497, 2,025, 162, 58, 54, 51, 49, 49, 18, 16, 16, 3, 1, 1, 1, 0 violations; 1 h 15 min
   * - final report (no ECO)
     - -4.24 (TNS -4.24), ``u_distributor.read_select[0]`` to ``u_lane_port_se.lane_row_key0[17]``
     - -6.00 (TNS -14.8), ``u_lane_port_se.lane_row_key0[37]`` to ``u_lane_port_sw.lane_row_key1[26]``
     - 41,351 instances, 73,691 um2 (66.9%); 10 min 28 s

Against top run 5 (``runs/bfp_top_route_2.rst``) the final setup went from -48.96 ps to -4.24 ps:
the setup margin put the distributor-to-east-lane paths at +50 ps on the global-route estimate,
and the extracted parasitics still took some 54 ps from them. The final report's hold figure is
the flow's, from one SPEF read; sign-off's follows.

The top: sign-off run 2
-----------------------

``signoff run signoff/bfp_top.toml`` in full, both modes, ``-j 8``:

::

    FAIL  gatesim      24 of 25 items passed (fail: nothing fails under the pending row bfp_top:gatesim)
    FAIL  electrical   13 of 14 items passed (fail: nothing fails under the pending row bfp_top:electrical)
    FAIL  macros       10 of 11 items passed
            fail lef/bfp_lane: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: net825 to the inside of u_lane_nw
    OPEN  slack        27 of 30 items passed: setup -4.2 ps at SS func (1 of 10,936 endpoints); hold -6.3 ps at FF in both modes (5 of 10,931)
    PASS  drc          3 of 3 items passed (228 of the die's 1,140 windows)
    PASS  levels       1 of 1 items passed
    FAIL  record       15 of 16 items passed (power_mw 236.37, recorded as 29.603)
    SIGNOFF FAIL bfp_top (not signed off): 23 passed; failed: gatesim, macros, lvs, electrical, record; open: slack

Gate-level simulation passes all 24 runs on both netlists from ones and random starts (0 of 24
before the assertion change), and electrical passes (no slew miss, every port buffered): both
fail only on their stale pending rows, which are now removed. Power counts each lane with the
51.78 mW of its own sign-off run, so the top's figure rose to 236.4 mW; a later run with
``--only bench,size,placement,power,slack,exceptions,constrained,parasitics --record`` renewed the
recorded figures.

New misses, with their cause: the top's database keeps the placed lane's abstract (``macros``),
whose obstructions start 0.517 um above the lane's bottom edge while the routed lane's start at
0.031 um; the top's router used that strip and shorted net825 into the NW lane (``lvs``). The fix
is to put the routed lane's master in the top's database at the clock tree, or to obstruct the
whole lane outline in the placed abstract; neither was run in this session.

Flat timing and the own checks
------------------------------

``make check-flat`` on both levels' final netlists and SPEF (four lane copies):

::

    session    setup WNS    setup TNS   viol  hold WNS    hold TNS   viol
    ss_func         -4.7         -4.7      1      20.4         0.0      0
    ss_scan       1609.5          0.0      0      20.0         0.0      0
    ff_func        223.2          0.0      0      -5.8       -14.8      4
    ff_scan       1649.7          0.0      0      -5.8       -14.8      4

The setup miss is the top's own (distributor to the SE lane port). The hold misses are scan
shift paths between the SE and SW lane port registers and in the north bus station, as in the
top's own sign-off; the NE lane's input hold misses of the run before are gone. Clock latency at
SS in ``func``: top registers 487.3 ps mean, lanes 446.7 ps (40.6 ps earlier); the
``core_clk_out`` pin is 57.6 ps before the top registers' mean at SS and 42.4 ps at FF, against a
window of 30 ps.

Own checks at this build: ``check-scan-lane`` SCAN PASS (4 chains, 4,529 flops);
``check-scan-top`` SCAN PASS (22 chains, 23,072 flops through the four lane netlists);
``check-reset`` RESET PASS; ``check-vt-lane`` VT PASS (SLVT 10.92% of cells, 8.74% of area);
``check-vt-top`` VT PASS (4.46%, 3.97%); ``check-loop`` LOOP PASS (13, 11 and 12 cycles at worst in
its three cases). ``lane-check-floorplan`` FLOORPLAN CHECK PASSED; ``check-top-floorplan`` TOP FLOORPLAN CHECK PASSED; ``check-pll-ir`` PLL IR PASS; ``check-flat`` missed (exit 2), as above. ``make handoff`` copied the hand-off views. ``make signoff`` ended with exit 2, since a check failed and the top failed sign-off.
