Top clock trees: core trunk and fabric tree
===========================================

Release 1.0 left the top's clock trees to the tree builder. We measured them on a rebuild of
release 1.0's design files (98a10b7) at the clock tree stage, designed a core trunk and a
fabric tree by script, and judged the result at the clock tree and global route stages of the
release 1.1 candidate. Figures are from ``make report-clock-groups CLOCK_GROUPS_STAGE=cts``
(nominal arrivals, parasitics estimated from placement) unless a line says otherwise.

What the release 1.0 tree does
------------------------------

Every core clock group left the ungated registers' tree at ``wire13166/Y``, one buffer below
the PLL output, 31.7 ps into the tree at SS. That node's credit, 3.9 ps at SS, is all the
common-path credit a path between groups gets. The builder balanced the four lane clock pins
to 199.8 to 215.3 ps, and every gated group was brought to the ungated mean by delay buffers
ahead of its clock gate. The fabric tree balanced both stations at 263.5 ps (SS) and 171.0 ps
(FF), with station 2 at the end of 334 um of spine.

.. list-table:: Release 1.0 design at its clock tree stage
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion mean SS / FF (ps)
     - Skew SS / FF (ps)
     - Buffers
     - Levels
   * - ``core_clk``
     - 3,847
     - 465.9 / 283.8
     - 29.2 / 21.1
     - 504
     - 13 to 17
   * - ``fab_clk``
     - 1,090
     - 263.5 / 171.0
     - 19.4 / 17.7
     - 78
     - 6
   * - ``ref_clk``
     - 19
     - 104.0 / 58.8
     - 12.7 / 3.9
     - 7
     - 3

Its hold repair at the clock tree put in 3,840 buffers: 2,068 on bus inputs into station 1,
459 on west beat inputs, 757 on scan shift paths, 547 on functional paths and 9 on other
inputs. The report gives the derate on unshared latency as the largest part for every input
endpoint: 37.0 ps on average for the bus inputs and 65.2 ps for the west inputs at SS.

Core trunk
----------

``flow/bfp_top/clock_trunk.tcl`` runs in the clock tree stage's pre hook. It places two
``BUFx12`` stages from the PLL output up the spine centre to a tap at mid-height, in the middle
of the mid channel (189.3 um). From the tap one buffer at each row's pin height drives both
lane clock pins of that row, so the four lanes are reached through equal paths. A delay line of
``BUFx12`` stages beside the tap carries the top's registers on. The ungated registers hang on
a root buffer taken from the line, and every clock gate is moved to the centre of its
registers and gets a branch buffer of its own from the line. The tree builder then builds only
the ungated root's net, the gated nets and the other clocks' roots (``-clk_nets``), so it does
not buffer the trunk again.

``flow/bfp_top/post_cts.tcl`` then moves the ungated root and each gate's branch along the line
until its group's mean arrival comes nearest the lanes' own insertion delay over their pins:
the mean arrival at the lane clock pins plus the lane's mean register arrival behind its pin,
which the lane's view stage now writes beside each Liberty view (``bfp_lane_CORNER.clock``).
No delay buffer sits ahead of a gate. Unused line stages are removed, and ``core_clk_out``
takes the trunk or line stage whose edge at the pin comes nearest the aim, as before.

Fabric tree
-----------

Moving station 2 under station 1, so that the fabric tree covers one short row of registers,
was tried first. Its output path then has to cross the spine in the 500 ps budget, and the
clock tree stage read -107 ps on ``bus_out_data`` with the repair's 50 ps margin (-57 ps
without). The stations stay where the plan puts them, and station 2's distance from the pin,
334 um, sets the tree's latency.

The fabric clock is built the same way as the core trunk: a buffer at the pin, a trunk of
``BUFx12`` stages down the spine to a root at station 2, and a short delay line at the pin for
station 1's root. Station 1 is clocked 70 ps before station 2 (SS, late arrivals), which puts
both inside the 50 ps port-register window around the fabric mean and gives the bus inputs
into station 1 that much hold margin against their budget's reference. The long station 1 to
station 2 wire gets the same time as setup margin. The budgets count from the register nearest
the fabric mean, and a first trial let that be the last register of station 1, which gave the
inputs no margin at all (1,482 buffers). The fabric reset synchronizer's two flops now have a
root of their own, set on the line at the fabric mean, and are the reference.

Mode scan
---------

The flow repairs hold with the functional constraints only. ``flow/bfp_top/scan_hold.tcl``
repairs hold once more on the clock tree database with the scan constraints, in which the
core clock comes through the PLL's bypass arc. One lesson from it: the SDC must be read once,
after the parasitics. Read twice, the second reading took a station 1 register as the fabric
budgets' reference and the scan repair put in 1,013 buffers that a single reading does not
need. On the candidate the scan repair found the worst hold at 9.3 ps and put in one buffer.

West inputs
-----------

Clocking the west beat registers 25 ps ahead of the core mean, inside the port window, cut
their input buffers from 414 to 17, but the west beat registers feed all four distributor
entries over short wires, and the functional hold buffers rose from 193 to 781. That lead is
not kept.

Results at the clock tree stage
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 design
     - Candidate
   * - core insertion mean SS / FF (ps)
     - 465.9 / 283.8
     - 417.5 / 259.1
   * - core skew over the registers SS / FF (ps)
     - 29.2 / 21.1
     - 42.0 / 34.9
   * - lane clock pins SS (ps)
     - 199.8 to 215.3
     - 189.2 to 191.1
   * - core levels to registers
     - 13 to 17
     - 11 to 13
   * - split from the ungated tree, credit SS / FF (ps)
     - ``wire13166/Y``, 3.9 / not read
     - ``bfp_line_4/Y``, 26.4 / 16.6
   * - fabric insertion mean SS / FF (ps)
     - 263.5 / 171.0
     - 279.8 / 172.3
   * - station 1, reset synchronizer, station 2, SS (ps)
     - 263.5 balanced
     - 246.4, 283.2, 313.3
   * - clock buffers core / fabric
     - 504 / 78
     - 462 / 80
   * - hold buffers at the clock tree
     - 3,840
     - 1,960
   * - of them bus inputs, west inputs, scan shift, functional, other
     - 2,068, 459, 757, 547, 9
     - 599, 413, 736, 201, 11
   * - clock tree power, own TT estimate (mW)
     - 6.76
     - 6.57
   * - hold buffer power, own TT estimate (mW)
     - 0.60
     - 0.38

After routing
-------------

The candidate was routed with the trunk as the clock tree stage left it (its global route stage
repaired hold once more and put in 627 buffers). ``make report-clock-groups`` on the routed
database with the wire ECO's extraction, before the wire and timing ECOs, reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree stage
     - Routed
   * - core insertion mean SS / FF (ps)
     - 417.5 / 259.1
     - 450.8 / 285.4
   * - core skew over the registers SS / FF (ps)
     - 42.0 / 34.9
     - 67.6 / 55.9
   * - lane clock pins SS (ps)
     - 189.2 to 191.1
     - 209.4 to 216.8
   * - group means SS (ps)
     - 406.4 to 427.7
     - 424.8 to 475.4
   * - west beat group SS, min / mean / max (ps)
     - not read
     - 452.9 / 475.4 / 491.7
   * - split credit, gates against ungated, SS / FF (ps)
     - 26.4 / 16.6
     - 28.7 / 18.7
   * - fabric insertion mean SS / FF (ps)
     - 279.8 / 172.3
     - 270.1 / 166.0
   * - hold buffers (bus, west, scan, functional, other)
     - 1,960 (599, 413, 728, 213, 7)
     - 2,969 (857, 1,164, 728, 213, 7)
   * - worst cross-group setup, SS (ps)
     - +30.9
     - -8.8 (ungated to the SE lane port's configuration gate)
   * - ``core_clk_out`` at the pin minus A, SS / FF (ps)
     - +21.7 / +31.8
     - -9.2 / +4.6

The common-path credit holds after routing, but the balance does not. From the estimate to the
extraction every group got later, by 18 ps (the SE configuration gate) to 66 ps (the west beat
gate) at SS, so the spread between groups grew from 21 to 51 ps. The groups that moved most
hang on the longest branches: the west beat gate sits 90 um west of the line in the mid
channel, and its 264 registers spread 121 um along the channel, from the west pins into the
spine, so its own subtree spans 39 ps. The placement estimate of the clock wires, fitted to
release 1.0's routed tree, reads these long branches too fast. The global route stage saw the
same (the west gate's clock pin 26 ps later at FF than at the clock tree) and repaired the west
inputs against it, which is where the 751 extra west buffers come from.

A second balance on global-route parasitics, run ahead of the flow's own global route, brought
the groups back within one line step there (ungated 489.3, gates 482 to 506 ps, the west gate
from 545 to 492 ps). It was dropped from this build: routing only the changed nets left the
estimator in a state that repair_design refused (EST-0104), and routing the whole design again
left pins without routes (EST-0026).

Open for the next build
-----------------------

* Estimate the long clock branches as they route, from this candidate's extraction, so that the
  balance at the clock tree holds after routing, or balance again once routed parasitics exist.
* Keep the west beat registers together near the channel's spine end, where their input wires
  stay long and their subtree short.
* Take release 1.0's figures at the final stage as well. The rebuild of release 1.0's design was
  stopped in its top's detailed route by the machine's out-of-memory killer, with three other
  routes running, so its "before" figures here are from its clock tree stage only.
* Find why a leaf of the ungated tree ends 75 um from one of its registers, and check every
  leaf net's length before routing.
* The 728 scan shift buffers rest almost wholly on the flow's extra 26 ps for hops between leaf
  nets, derived from clean build 1; without the repair margins 3 of their 388 endpoints fail at
  FF. ``scripts/hold_gap.py`` on the candidate moved hold from the estimate to the extraction by
  at most -6.8 ps on hops within a leaf net (2,879 endpoints), -12.2 ps on functional paths
  (``u_west_io.beat_data[104]``) and -3.1 ps at the lane port registers, but no hop between leaf
  nets stood within 30 ps of the margin at the estimate, so the script does not read their move.
  It needs to report those hops' extracted slack before that margin can be set again.
Finished candidate
------------------

The candidate's final stage (timing ECO on its own extraction) read setup -13.87 ps at SS on 2
endpoints and hold -2.02 ps at FF on 1 before, and +30.44 ps and +2.31 ps after 21 Vt swaps.
``make check-flat`` on it, with the lane of the H3 mapping (before the lane's port-register fix),
missed in one session:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS ``func``
     - +20.8
     - +31.1
   * - SS ``scan``
     - +1611.0
     - +18.8
   * - FF ``func``
     - +250.7
     - +2.4 (``row_data[228]``)
   * - FF ``scan``
     - +1650.5
     - -4.3 on 5 endpoints (``row_data[228]``, ``[104]``, ``[236]``)

A top sign-off run on the candidate (``signoff run -j 10``, without the lock) ended SIGNOFF FAIL
with 25 groups passing. It read 235.85 mW (release 1.0: 236.46 mW, each lane counted at its own
run's figure, here the lane of the H3 mapping at 51.81 mW), of which 4.78 mW is sign-off's clock
power, setup +30.4 ps and hold -1.1 ps; ``drc`` passed in 1,472 s at ``-j 10`` (4,032 s at
``-j 8`` in release 1.0's build). It failed ``levels`` because the lane's own run had failed,
``record`` because the cell area moved from the recorded 4,090.8 to 3,994 um2, and two groups
on the design: ``slack``, with hold at FF in mode
``scan`` -1.1 ps on ``row_data[228]`` and two more west inputs, and ``clocks``, with the clock
slew at TT 91.8 ps against 60 at ``u_distributor.read_select[1]``, the one register of 4,956 over.
That register sits 75 um from the leaf buffer that drives it (at 123.0, 180.1 um against 116.4,
248.4 um), so its leaf net is a long wire; why the builder's cluster and the register ended that
far apart was not read. ``electrical``, ``lvs``, ``routing``, ``ir``, ``rtl``, ``gatesim`` (24 of
24), ``mutants`` and the other groups passed.

``core_clk_out`` left its pin 4.4 ps after the top registers' mean at SS and 8.4 ps at FF. The
lane copies kept at least 33.7 ps of setup and 23.3 ps of hold at their pins. The west inputs
are again the worst hold, for the reason above: their group sits 25 ps after the mean once
routed, and mode ``scan`` adds the bypass arc's latency to what the derate acts on.
