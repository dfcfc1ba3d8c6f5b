Top clock trees, second build: where the estimate and the routed tree part
=========================================================================

The first candidate (``runs/bfp_top_trees_1.rst``) balanced its clock groups at the clock tree
stage, and they drifted apart once routed. This record reads where the drift comes from, weighs a
balance on global-route parasitics, and gives the changes that went into the second build, which
is release 1.1's build.

What was read
-------------

``scripts/clock_stage_arrivals.tcl`` writes the late clock arrival at SS at the input pin of every
clock buffer, clock gate and lane clock pin, and ``scripts/clock_stage_compare.py`` lines up two or
more such readings (it stops on an unparsed line, which was tried on a file with one broken line).
Three readings of the first candidate were taken, all with the functional constraints:

* estimate: its clock tree stage database (``4_cts.odb``) with the stage's own estimate
  (placement, clock wires at 2.1e-02 kohm/um and 1.18e-01 fF/um);
* global route: the same database, routed afresh by ``pin_access`` and ``global_route`` as the
  global route stage routes it, with ``estimate_parasitics -global_routing``;
* routed: the finished candidate (``6_final.odb``) with its final extraction.

Mean arrival at each group's leaf buffers (ps, SS); in brackets routed minus the reading:

.. list-table::
   :header-rows: 1

   * - Group
     - Leaf buffers
     - Routed
     - Estimate
     - Global route
   * - ungated (``bfp_trunk_top``)
     - 132
     - 434.6
     - 400.5 (+34.1)
     - 475.1 (-40.5)
   * - distributor entries 0 to 3 (gated)
     - 28 to 30
     - 447.0 to 456.0
     - 404.7 to 412.6 (+40.1 to +49.1)
     - 483.9 to 492.9 (-32.7 to -39.0)
   * - west beat registers (gated)
     - 21
     - 460.3
     - 390.9 (+69.4)
     - 486.0 (-25.8)
   * - lane clock pins (no leaf buffer)
     - 4 pins
     - 225.3 to 233.2
     - 201.9 to 204.3 (+22.3 to +29.9)
     - 253.0 to 255.0 (-21.5 to -28.2)
   * - fabric station 1 (``bfp_fab_north``)
     - 27
     - 220.7
     - 222.1 (-1.4)
     - 238.3 (-17.5)
   * - fabric station 2 (end of the fabric trunk)
     - 28
     - 277.3
     - 291.3 (-14.0)
     - 332.9 (-55.6)

The chain from the PLL to one west leaf buffer shows where the time goes (arrival at each pin, ps,
SS; the net's half-perimeter in brackets):

.. list-table::
   :header-rows: 1

   * - Pin
     - Routed
     - Estimate
     - Global route
   * - ``bfp_trunk_1/A`` (181 um net from the PLL side)
     - 48.1
     - 38.1
     - 59.4
   * - ``bfp_line_1/A`` (185 um trunk up the spine)
     - 154.8
     - 127.3
     - 173.5
   * - ``bfp_line_4/A`` (three line stages)
     - 235.8
     - 206.0
     - 258.1
   * - west gate ``CLK`` (95 um branch from the line)
     - 322.7
     - 274.7
     - 347.3
   * - west subtree, second level (54 um)
     - 403.8
     - 346.2
     - 433.6
   * - west leaf buffer (61 um)
     - 472.6
     - 393.4
     - 489.2

Causes
------

* The part shared by every group, from the PLL to the line, reads 30 ps late after routing against
  the estimate. The first net, 181 um from the PLL side, was routed 186.5 um long with 104 um on
  M2 and M3 (clock nets are allowed M4 to M7 in global routing, so the detailed router took the
  lower layers). It moves every group and the lane pins alike and does not move the balance.
* From the line down, the west branch and subtree read 49 ps late, the ungated subtree 12 ps. The
  west gate's branch is a 95 um wire (115 um routed, on M4), which the estimate reads at 42.3 ps
  and extraction at 60.0; the builder's subtree below it has nets of 54 to 105 um, the lowest level
  routed mostly on M2 and M3 (for example 47 um of M3 and 14 um of M2 on the 61 um net), which the
  clock wire estimate, fitted to M4, reads too fast by 21 ps at the last level alone.
* So no single clock wire RC fits both: the trunk and lane branches are long M4 and M5 wires with
  double spacing, the builder's subtrees route low. Four other settings of the estimate were
  tried on the same database (2.1e-02 to 5.14e-02 kohm/um, 1.18e-01 to 1.445e-01 fF/um). Each
  shifted every group; the west group's error against the ungated group went from 35.3 ps (the
  stage's own setting) down to 17.7 ps (the platform's clock wire RC, 5.14e-02 kohm/um and
  1.445e-01 fF/um, which also keeps the ungated group within 4 ps of the lane pins' error but reads
  every arrival some 60 ps late). Reading the builder's nets with the signal wire RC instead (as
  signal nets) moved the west group by 11 ps and the ungated one by 22.

A balance on global-route parasitics was weighed and not built. Global routing reads the west
group 15 ps early against the ungated group (the estimate 35 ps), but it reads the long trunk
wires slow: the lane pins 22 to 28 ps late and fabric station 2 56 ps late against routing, so a
balance against the lane pins or between the two fabric stations would move the wrong way. Between
the top's own groups it would help, but one line stage is 23 to 34 ps, so it could move at most
the west group and one distributor entry by one stage each.

What went into the second build
-------------------------------

* Registers far from their leaf buffer: the tree builder's clusters of the scattered ungated
  registers left ``u_distributor.read_select[1]`` 74.9 um from its leaf buffer, which sign-off read
  at 91.8 ps of clock slew at TT (60 allowed). ``bfp_mend_long_leaves`` in
  ``flow/bfp_top/clock_balance.tcl`` moves every register more than 30 um from its leaf buffer to
  the nearest leaf buffer of its own group where that is 10 um nearer, before the balance. On the
  first candidate's tree it moved 8 registers (74.9 um to 13.3 um for that one) and left one
  (the PLL control synchronizer, whose ``ref_clk`` group has no nearer leaf).
* West row inputs: the global route stage repairs them with 15 ps more hold margin
  (``flow/bfp_top/pre_global_route.tcl``, taken off again by ``post_global_route.tcl`` before the
  stage writes its SDC). The first candidate's stage repaired them at 10 ps in mode ``func``; top
  sign-off then read -1.1 ps at FF in mode ``scan`` and flat timing -4.3 ps, so the routed west
  group's lateness plus the scan bypass latency cost 11 to 14 ps after that repair.
* The final timing ECO swaps Vt for hold up to 6 ps of slack instead of 2 ps, so that sign-off and
  flat timing keep the job's 5 ps where a swap can.

The group drift itself stays; see the results below for what it costs in hold buffers.

Results on the first release 1.1 build
---------------------------------------

The second build is the first release 1.1 build (``runs/release_1_1_build_1.rst``, 66d4bc3). Its
clock tree stage database is byte for byte the trial build's, so the clock tree stage figures
below come from ``make report-clock-groups CLOCK_GROUPS_STAGE=cts`` on the trial, the final ones
from ``make report-clock-groups CLOCK_GROUPS_SIGNOFF=build/signoff/bfp_top`` on the release
build's final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree stage
     - Final
   * - hold buffers (bus inputs, west inputs, scan shift, functional, other inputs)
     - 1,878 (599, 367, 732, 173, 7)
     - 3,099 (857, 1,123, 930, 182, 7)
   * - core insertion mean SS / FF (ps)
     - 395.3 / 242.4
     - 411.4 / 254.6
   * - core skew over the top's registers SS / FF (ps)
     - 32.9 / 25.3
     - 57.9 / 41.2
   * - core group means SS (ps)
     - not read
     - 394.3 (NE configuration gate) to 442.8 (NE row gate); ungated 403.4, west 419.5
   * - lane clock pins SS (ps)
     - 167.5 to 169.4
     - 169.7 to 180.5
   * - credit, gated against ungated groups, SS / FF (ps)
     - 24.0 / 14.8
     - 24.5 / 15.3
   * - fabric insertion mean SS / FF (ps), skew
     - 279.8 / 172.3, 73.7 / 57.9
     - 269.0 / 165.2, 59.6 / 48.3
   * - ``core_clk_out`` at the pin minus A, SS / FF (ps)
     - +21.3 / +31.7
     - -4.5 / -0.8 (after the final ECO's choice of the pin buffer's Vt)
   * - clock trees and hold buffers, power (mW)
     - 6.27 and 0.37 (own TT estimate)
     - 4.73 and 1.21 (sign-off's activity)

The global route stage added 1,221 hold buffers (its log reports 459 insertions; the database
holds 1,221 more instances named ``hold*`` than after the clock tree stage, which the report
counts). Against the first candidate at the same stage, the west inputs took 1,123 (1,164) and the
scan shift paths 930 (728): the 15 ps margin on the west beat registers also acts on their scan
hops, which are captured by the same clock pins. The hold buffer goal (2,000) is missed; the
causes are those of the first record: the budgets count from the mean register with no
common-path credit, so the derate acts on the whole latency (bus and west inputs, 1,980 of
3,099), the flow's 26 ps margin on scan hops between leaf nets (930), and the drift of the
gated groups after routing, which the global route stage repairs.

In top sign-off (failed on one slew pin, see the release build record) the worst hold was
+6.2 ps at FF in both modes, on ``u_west_io.beat_data[217]`` into ``u_distributor.g_entry[2]``
(the west group 12 ps earlier than entry 2 once routed), setup +21.8 ps, and the top drew
235.86 mW. A session of our own at FF with sign-off's FF parasitics (``report_checks`` from the
west row ports, mode ``func`` with ``scan_en`` held at 0) read the west ports' worst hold at
+16.9 ps (``row_data`` into ``u_west_io.beat_data[123]``); in mode ``scan`` OpenSTA passes no
edge through the west gate, whose enable the scan constraints hold, so that session does not time
those registers, and sign-off's and flat timing's +6.2 ps worst holds in mode ``scan`` are on
other paths.
