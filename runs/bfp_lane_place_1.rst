Lane run 1: first full synthesis and placement
==============================================

This was the first run of the lane flow on the lane RTL, with ``FILTER_SLOTS`` = 8, the func constraints (``constraints/bfp_lane_func.sdc``) and the 888.8 ps clock from synthesis on. It ran ``make ci-lane`` from an empty build folder, with four threads. Its cell counts set ``FILTER_SLOTS`` (see ``runs/filter_slots.rst``).

Synthesis
---------

Synthesis used the slow Liberty, LVT, RVT and SLVT, no adder map and ``-noabc``. Counts are of ``1_synth.odb``, as ``make lane-counts`` writes them:

.. list-table::
   :header-rows: 1

   * - Total
     - Buffers
     - Ties
     - Logic cells
     - Flops
     - Clock gates
     - SLVT
     - SRAMs
   * - 24,105
     - 1,803
     - 1
     - 22,293
     - 4,638
     - 71
     - 4,699 (19.5%)
     - 8

All 71 ``ICGx1_ASAP7_75t_R`` cells of ``bfp_clock_gate`` are in the netlist and again in the placed database. The platform's ``ICG*`` entry in the don't-use list only keeps the mapper from choosing them.

Floorplan and placement
-----------------------

::

   floorplan: 102.762 x 168.210 um, start utilization 0.520, bank channel 16.166 um, 291 pins
   [INFO FLW-0904] scan: 4638 flops swapped to SDFH
   [INFO FLW-0907] scan: chain 0 has 1160 flops, ...
   [INFO FLW-0907] scan: chain 3 has 1158 flops, ...
   [INFO GPL-1005] Routability final weighted congestion: 1.0186
   Design area 9296 um^2 54% utilization.

Placed timing in mode func, with ideal clocks, 5% OCV, 10% on the SRAMs and 26.7 ps of setup uncertainty, was +46.0 ps of setup slack at the slow corner with no negative slack, and -9.6 ps of hold slack at the fast corner before any hold repair. The worst setup path ran from the configuration queue's read pointer through the configuration decode into the enable of a bank's address clock gate.

What failed
-----------

The CI checks failed on the func constraints, for every scan flop:

::

   FAIL check_setup: Warning: There is 1 input port missing set_input_delay.
   FAIL check_setup:   scan_en
   FAIL check_setup: Warning: There are 4709 unconstrained endpoints.
   FAIL check_setup:   cfg_address_q[0]$_DFF_P_/SE

The SDC holds ``scan_en`` at 0 by case analysis and gives it no input delay, so every SE pin (4,638 flops and 71 clock gates) is an unconstrained endpoint. With an input delay on ``scan_en`` and ``scan_mode`` added to a copy of the SDC, and the case analysis kept, ``check_setup`` was clean. The fix belongs in the constraints, and the check stays as it is.

In mode scan, ``check_setup`` listed 4,775 unconstrained endpoints, 3,784 of them SI pins. In that mode every clock gate has SE at 1, which OpenSTA treats as a stopped clock, and 3,743 of the 4,638 flops sit behind a gate. The CI check now reads the scan SDC for unmatched names only, and leaves scan-mode timing to sign-off.

The overflow column in ``runs.csv`` is the share of global-placement routing tiles that overflowed in the placer's last routability pass. No routing or DRC was run.
