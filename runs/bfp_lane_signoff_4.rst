Lane from a clean build, sign-off runs 4 and 5
==============================================

``bfp_lane`` built from an empty ``build/`` in a fresh clone of commit 7e90bd5 by ``make signoff``
(eight threads a flow step), then judged by ``signoff run signoff/bfp_lane.toml`` in full, both
modes. Changes since the lane of ``runs/bfp_lane_signoff_2.rst`` that reach the lane:

* assertions hold from the first reset on (e5f39cd, ``runs/rtl_random_start.rst``); no design
  logic changed, and the synthesized netlist holds no ``reset_seen`` register;
* repair aims 30 ps past zero for setup (``SETUP_SLACK_MARGIN = 30``,
  ``flow/bfp_lane/backend.mk``), since repair aimed at zero had left the routed lane at
  -19.83 ps in its final report and -13.1 ps in sign-off on the reset-to-row-gate-enable paths;
* an unread scan input gets a port buffer before stitching (``flow/common/scan.tcl``): the lane's
  RTL reads none of ``scan_in[3:0]``, so all four got one (``3_3_place_gp.log``, FLW-0907); at the
  top ``scan_in[21:16]``, which feed the top's own chains, got one each.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold
     - Other
   * - plan
     - 
     - 
     - die 100.386 x 170.370 um (17,102.8 um2), core 100.386 x 169.290 um, start utilization 52%
   * - clock tree and repair (margin 30 ps)
     - 137 endpoints under the margin; 59 buffers, 140 cells resized (82 to a faster Vt)
     - 15 ps margin met, 4,566 hold buffers
     - 7 min 11 s
   * - global route and repair
     - worst slack +10.44 ps, TNS 0 (still under the 30 ps aim at ``g_context[14]``'s row gate enable)
     - 133 more hold buffers
     - 10 min 39 s
   * - detailed route
     - 
     - 
     - 8,613, 1,319, 901, 28, 13, 13, 2, 2, 2, 2, 1, 1, 1, 1, 0 violations; 1 h 22 min
   * - final report, with the ECO
     - +15.51 (TNS 0); the ECO found nothing to swap
     - +2.97
     - 31,453 standard cells, 9,711.7 um2 of instances; 4 min

The synthesized cell count that sign-off reports rose from 22,804 to 22,958. No
``reset_seen`` register is in the netlist; the text of the RTL changed, and the two runs were
not compared further.

Sign-off run 4 (``make signoff``, in the clone)
-----------------------------------------------

::

    FAIL  slack        36 of 37 items passed, 104 s
            fail pending/*: nothing fails under the pending row bfp_lane:slack: remove the row
    FAIL  clocks       10 of 11 items passed, 664 s
            fail pending/*: nothing fails under the pending row bfp_lane:clocks: remove the row
    FAIL  record       14 of 15 items passed, 0 s
            fail setup_slack_ns: 0.015511, recorded as -0.013068 (within 0.0178)
    SIGNOFF FAIL bfp_lane (not signed off): 24 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Every timing item passed; the three fails were the two pending rows that no longer had a miss
under them, and the figures recorded from the run before. ``lock`` was not applicable, since the
clone has no locked limits beside it.

Sign-off run 5 (62ba736, the same build)
----------------------------------------

The two pending rows were removed and the run repeated from the project's own checkout with
``--record`` (``-j 6``), which wrote the new figures to ``runs/signoff.csv``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 361 s
    PASS  clocks       10 of 10 items passed, 752 s
    PASS  gatesim      24 of 24 items passed, 932 s
    PASS  drc          3 of 3 items passed, 1015 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane sign-off run 2 or 3 (545f0d4)
     - Run 5 (7e90bd5 build)
   * - setup, SS ``func``
     - -13.1 ps (``rst_n`` to two row gate enables)
     - +15.5 ps (``u_grant.bank_request[107]`` to ``[93]``); ``rst_n`` to the row gate enables +124.8 ps at TT
   * - hold
     - +6.8 ps
     - +4.7 ps at FF (``scan_in[0]`` to a context's ``SI``); +30.6 ps at SS
   * - port skew at SS (limit 44.4 ps)
     - 49.4 ps at 1 of 985 port registers
     - 34.7 ps (``g_bank[7].u_bank.data[1]``), 0 of 986 over
   * - clock slew at TT (limit 60 ps)
     - pass
     - 30.6 ps
   * - electrical, SS
     - pass
     - worst slew 257.3 ps against 320, worst load 17.6 fF against 23.04
   * - static IR, VDD / VSS
     - 0.80%
     - 0.55% / 0.58%
   * - power on the workload, TT
     - 51.7 mW
     - 51.78 mW
   * - DRC
     - pass
     - pass, on 40 of the die's 198 windows; 12,813 markers in 14 rules that stock blocks break too are not judged
   * - mutants
     - pass
     - 2 of 2, the same eight survivors as listed in ``tb/README.rst``

What was not run here: DRC on the windows that the deck's draw left out, and an antenna check
(the kit has no antenna rules).
