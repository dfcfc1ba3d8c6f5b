Lane run 3: scan enable constrained in the flow
===============================================

Run 2 left ``make ci-lane`` failing. The func SDC held ``scan_en`` only for sign-off and gave it no input delay in the flow, so ``check_setup`` listed every scan flop's SE pin:

::

    FAIL check_setup:   cfg_data_q[30]$_DFF_P_/SE
    ...
    CHECKS FAILED: 4712 findings

``scan_en`` and ``scan_mode`` now get the lane's 50% port budget in ``constraints/bfp_lane_func.sdc``, with the sign-off case analysis kept. The SDC is an input of synthesis, so the run started again from synthesis (``build/ci/ci_lane.log``):

::

    CHECKS PASSED: constraints/bfp_lane_func.sdc, check_setup, placement, 8 macros, supplies
    CHECKS PASSED: constraints/bfp_lane_scan.sdc
    FLOORPLAN CHECK PASSED

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - placed setup WNS at SS, func
     - +35.2 ps
     - +23.4 ps
   * - TNS
     - 0
     - 0
   * - hold WNS at FF before repair
     - -7.8 ps
     - -7.3 ps
   * - design area
     - 9,105 um2
     - 9,113 um2
   * - starting utilization
     - 0.519
     - 0.519

The 12 ps of setup lost is the scan enable tree, now timed and buffered. ``signoff run --early`` on this placement gives SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing (``build/ci/lane_early.log``). Routing overflow was not measured in this run.
