Power recovery 1: a clock gate for each SRAM
============================================

What was read
-------------

The power table of the release 1.1 build (*Power at release 1.1*, ``scripts/power_table.py`` on
that build's lane sign-off run) gives the lane 51.80 mW, of which the eight SRAMs take 45.03 mW:
20.00 mW of the specification's fixed count, 23.96 mW on their clock pins, 1.03 mW of leakage and
0.04 mW on their other pins. The SRAM's Liberty charges 1.345 pJ on each rise and each fall of its
clock pin, with no condition on the chip enable, and the pin saw every edge of ``clk``
(2.227e9 transitions a second), so each bank paid 2.995 mW for its clock. In the same workload each
bank's ``ce_in`` is high in 10.5% to 11.4% of the time.

Cause and change
----------------

The SRAM clock ran in every cycle, while a bank is read or written in about one cycle in nine. Each
bank unit now clocks its SRAM through a clock gate of its own (``u_ram_gate``), whose enable is the
registered ``reading || writing`` that already drives the chip enable (commit ff89daf). Because the
gate drives the 25 fF clock pin alone, the lane's floorplan script puts it at the x4 drive: an ICGx1
gives about 357 ps of edge into that load at SS, over the 320 ps limit, and no repair step touches a
clock gate. The flow now stops if an SRAM is not below its own gate.

Function: the bench passes at both levels. Two mutants of the new enable, on copies of the RTL
(``signoff run signoff/bfp_lane.toml --only design,bench``), fail every one of the twelve bench
runs: the enable cut to ``reading`` (writes lost) and to ``writing`` (reads lost). The
sign-off mutant runs on the new RTL catch 29 of 30 and 18 of 20 at the top and 26 of 30 and 16 of
20 at the lane. The lane's new control survivor is the address gate's enable stuck at 1, which
changes no port (*Ditchling-BFP testbench*, section "Known mutant survivors").

Result
------

The first build of the change (``make signoff`` on a clean clone of ff89daf) gave the lane
31.09 mW in its sign-off run, with these rows of the power table:

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.1 (mW)
     - First build of ff89daf (mW)
   * - SRAM clock pins
     - 23.960
     - 3.275
   * - SRAM leakage, access and fixed count
     - 21.071
     - 21.061
   * - clock tree
     - 2.450
     - 2.386
   * - register clock pins (estimate)
     - 1.673
     - 1.672
   * - register data
     - 0.663
     - 0.643
   * - combinational logic
     - 1.427
     - 1.468
   * - hold buffers
     - 0.152
     - 0.173
   * - other flow buffers
     - 0.406
     - 0.413
   * - lane total
     - 51.802
     - 31.091

The SRAM gates are open in 13.3% to 14.2% of the cycles, reset included, since every gate opens in
reset. The lane's IR drop fell from 0.693% to 0.426% on VDD and from 0.593% to 0.509% on VSS.

The same lane run failed two groups, so that build is not a release. Setup read -6.7 ps at SS on
``rst_n`` into the enables of two row clock gates, where the OR gate that merges the reset sat
14.5 fF of wire from its gate: 115 ps of edge raised the gate's setup time to 81 ps. The other
failure was the die, 17,149 um² against the goal of 17,110 um², because the new netlist came out
1% larger after synthesis (23,177 cells against 22,957) and the floorplan script sized the width
from it. Two flow changes followed: each clock gate's enable driver moves beside its gate at the
clock tree stage (6bf7c2f; on that build's clock tree database the worst row gate enable went from
-10.2 to +2.5 ps before repair), and the lane keeps release 1.1's width of 100.332 um (b95b58d), at
a starting utilization of 52.2%. Hold at FF read +7.3 ps, slew, clocks and IR passed.

Not checked in this build: the top, whose run went on at low priority beside the next build and
was not judged.

The release build
-----------------

The release 1.2 build (``make signoff`` on a clean clone of f9c6ee6, with the SRAM gate shut in
reset as well, PW-5 in the design review table) gave the lane SIGNOFF PASS at 30.39 mW: SRAM
clock pins 2.625 mW, their gates now open in 10.6% to 11.5% of the cycles, each within 0.1 points
of its chip enable's share. Setup is +16.0 ps at SS (``g_context[5].u_context.sampled`` into
``u_grant.context_mask[117]``), and the row gate enables, which failed in the first build, are
no longer the worst paths. Hold is +6.7 ps at FF (the ``scan_in[0]`` input port path; release
1.1: +1.5 ps), and the worst hold into an SRAM is +21.8 ps at FF in mode ``func`` (``ce_in`` of
bank 4, in a session of our own on the sign-off run's database and parasitics; release 1.1:
+12.6 ps). The die is 100.332 x 170.370 um (17,094 um²). The tables of that build are in
*Power at release 1.2*.
