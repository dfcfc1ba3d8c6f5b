Top hold margin and hold buffers
================================

Clean build 1 (7e90bd5) put 8,506 hold buffers into the top at its clock tree and 636 more at
global route, 9,142 in the routed database, about a fifth of the top's instances. Its sign-off
still missed hold by 6.3 ps at FF on five scan shift endpoints. We measured where the hold
requirement comes from and how far the flow's estimate is from sign-off, and changed the order
of the scan chains and the repair margins by what we found.

Where the buffers went
----------------------

``make report-clock-groups`` (``scripts/clock_groups.py``) on the routed database of clean build 1
splits each repaired endpoint's requirement into the skew between launch and capture clock pins,
the 5% derate on the clock latency the two paths do not share, the repair margin (20 ps) and the
check itself, and gives the buffers to the largest part.

.. list-table:: Hold buffers of clean build 1 by the largest part of their endpoint's requirement, SS
   :header-rows: 1

   * - Path kind
     - Derate
     - Margin
     - Skew
     - Endpoints
     - Buffers
   * - functional
     - 4,192
     - 24
     - 33
     - 1,361
     - 4,249
   * - scan shift
     - 2,544
     - 2,335
     - 12
     - 3,426
     - 4,893

Two input groups took 3,859 buffers (42%): the 544 bus inputs into the first station (2,429) and
``row_data`` into the west beat registers (1,430). An input budget counts from its reference
register's clock arrival, and that path gets no common-path credit, so the derate acts on the
whole latency (36 and 69 ps at SS on average). The scan shift hops between the distributor's
entry gates carried about 24 ps of derate each, since the chains were stitched by location
before the tree was built and the tree's branches share only the root.

Estimate against sign-off
-------------------------

``scripts/hold_gap.py`` times every hold endpoint at FF twice: on the clock tree stage's database
with placement parasitics, as hold repair saw it, and on the final database with the extracted
parasitics, as sign-off does. For endpoints within 30 ps of the margin at the estimate, the move
from estimate to extraction was (clean build 1, ps):

.. list-table::
   :header-rows: 1

   * - Endpoint kind
     - Registers
     - Count
     - Worst
     - 1%
     - 5%
   * - scan hop within one leaf clock net
     - lane ports
     - 232
     - -4.3
     - -3.6
     - -1.8
   * - scan hop within one leaf clock net
     - other
     - 1,035
     - -6.7
     - -4.7
     - -3.4
   * - functional path
     - other
     - 748
     - -6.9
     - -4.1
     - -0.3
   * - functional path
     - lane ports
     - 51
     - -24.0
     - -24.0
     - -23.4
   * - scan hop between leaf nets
     - other
     - 1,619
     - -24.5
     - -9.1
     - -4.2
   * - scan hop between leaf nets
     - lane ports
     - 457
     - -33.7
     - -25.9
     - -16.4

The estimate misjudges the skew between branches of the tree, and it is right within a leaf.
The functional paths into the lane ports are the lanes' outputs, whose clock reaches the lane
through the macro tree and the register through the register tree.

Changes
-------

* The top's scan chains are restitched after the clock tree in depth-first order of the tree
  (``flow/bfp_top/scan_order.tcl``), so that a hop mostly joins flops on one leaf net. The
  chains keep their ports, their domains and their count; falling-edge flops still lead, and no
  chain ends on a synchronizer's first stage. A chain crosses to another branch where the order
  leaves a subtree; those hops keep their hold buffers.
* ``HOLD_SLACK_MARGIN`` goes from 20 to 10 ps, which covers the worst move within a leaf (6.7 ps)
  and on functional paths between top registers (6.9 ps).
* While the flow repairs after the clock tree, the capture flops of hops between leaf nets get
  26 ps more hold uncertainty (36 ps in all against the measured 33.7), and the lanes' early
  clock-to-output, about 200 ps at FF, is derated by 10% more (20 ps, 30 in all against 24.0).
  Both are taken off again before the stage ends, so later stages and sign-off see the
  specification's constraints only.

After, build 2
--------------

Build 2 (flow files of 94861be) restitched 4,956 flops along the tree. Only 428 hops join
flops of two different leaf nets (``4_1_cts.log``, FLW-0938), and the scan wiring grew from
12,300 to 14,284 um (FLW-0986). The flow's repair with the new margins:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clean build 1
     - Build 2
   * - clock tree: endpoints under the margin, hold buffers
     - 4,612, 8,506
     - 1,980, 3,840
   * - global route: hold buffers
     - 636
     - 309
   * - hold buffers in the routed database
     - 9,142
     - 4,149
   * - of which on scan shift paths
     - 4,893
     - 758
   * - sign-off hold at FF
     - -6.3 ps (5 endpoints)
     - passes (flow ECO +7.25 ps)

The 2,835 buffers on input ports into the first station and the west beat registers are now
most of what is left. Their budgets count from a register's clock arrival, and the derate on
that whole latency (36 and 64 ps at SS) is what the buffers pay for; a change of the budget's
reference would be a change of the constraints, which we have not made.

One mistake came with the restitching. The script took every ``scan_out`` port buffer off its
net, also those of chains 0 to 15, which carry the lanes' own chains, and its cleanup then
removed the repair buffers in front of them. Top sign-off run 3 found the 16 port buffers
undriven and ``make check-scan-top`` found the 16 chains broken. The script now touches only the
chains it restitches (41265a9); a trial on clean build 1's clock tree database left no
``scan_out`` buffer undriven, and so did a rerun of build 2's clock tree stage with the fix (all
22 ``scan_out`` port buffers driven in its ``4_cts.odb``). That rerun was stopped at detailed
routing, when the session ended, so no routed or signed-off top has the fix yet.
