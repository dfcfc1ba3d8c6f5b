Release 1.1: make signoff from a clean checkout
===============================================

Version 1.1 is commit 8049e98. Its build is ``make signoff SIGNOFF_ARGS=--record`` in one pass
from a clean clone of that commit with an empty build folder and no lock beside it, then
``signoff run --release`` at both levels with the lock beside the checkout. It is the same RTL,
outline rules, constraints and targets as release 1.0 (d76b273); what changed is the top's clock
trees, its hold repair and the flow's run time (README, section "Release 1.1 against release
1.0"). This record gives the build, its times, its results and what it leaves open.

Set-up
------

* Checkout: ``git clone`` of 8049e98 into a new folder, a new and empty build folder linked as
  ``build``, no ``../shared``. The machine had 15 cores and 47 GB and ran nothing else of ours,
  apart from two single-threaded ``sta`` sessions of about two minutes each (a reading of the
  hand-off's reference registers on an older build folder, at about 02:10) during the lane's
  placement.
* Threads as the flow pins them: 8 for each level's stages, 14 for detailed routing, ``-j 8``
  for the lane's sign-off run and ``-j 12`` for the top's.
* ``SIGNOFF_ARGS=--record``: both sign-off runs wrote their figures to ``runs/signoff.csv``
  instead of comparing them (``record`` not applicable); the renewed file is committed with this
  record. The hand-off's ``MANIFEST`` says "tree with local changes (1 paths)" for that reason.
* Started 01:49:38 on 26 December, ended 05:00 (``make signoff`` exit status 0).

Stage times
-----------

From ``build/build_times.tsv``, as ``scripts/build_times.py`` printed it at the end of
``make signoff`` (minutes; start in h:mm from the first stage)::

    build/bfp_lane/stamps/synth                     0:00      0.9
    build/bfp_lane/stamps/floorplan                 0:00      1.4
    build/bfp_lane/stamps/place                     0:02      4.2
    build/bfp_top/stamps/lane_views                 0:06      0.5
    build/bfp_lane/stamps/cts                       0:06      4.4
    build/bfp_top/stamps/synth                      0:07      1.1
    build/bfp_top/stamps/floorplan                  0:08      1.2
    build/bfp_top/stamps/place                      0:09      7.2
    build/bfp_lane/stamps/grt                       0:10      3.9
    build/bfp_lane/stamps/route                     0:14     22.8
    build/bfp_lane/stamps/final                     0:37      3.6
    build/bfp_lane/stamps/views                     0:41      1.2
    build/bfp_top/stamps/cts                        0:42      4.9
    signoff/bfp_lane                                0:42      9.4
    build/bfp_top/stamps/grt                        0:47     11.2
    build/bfp_top/stamps/route                      0:58     25.2
    build/bfp_top/stamps/wire_eco                   1:23     63.8
    build/bfp_top/stamps/final                      2:27      7.5
    build/bfp_top/stamps/gds                        2:35      0.3
    phase/1 lane sign-off, both levels to GDS       0:00    155.4
    signoff/bfp_top                                 2:35     25.4
    phase/2 top sign-off, layout checks             2:35     25.5
    phase/3 checks on the sign-off runs, hand-off   3:00     10.2
    build: 3:11 (h:mm) from the first step's start to the last step's end

The build took 3 h 11 min, against release 1.0's 6 h 18 min (the first release 1.1 build, at
66d4bc3: 2 h 39 min, with the wire ECO in one round). The critical path is the lane to its views
(41 min), the top's clock tree, global and detailed route (41 min), the top's wire ECO (64 min),
its final stage and sign-off (33 min) and the checks and hand-off (10 min). The wire ECO ran three
rounds:

* round 1: 38 input pins over 280 ps, 36 cells added or resized, three detailed routes (the first
  two stopped on DRT-1231, a pin without an access point, at ``u_west_io.beat_data[243]/SI`` and
  ``u_rob.done[67]/SI``, pins that no edit touched; their nets were routed again), 2,562 s;
* round 2: 6 pins over 300 ps, among them ``place12462/A`` at 342.0 ps, which the round-1 routing
  had made slow; 2 cells, 437 nets routed again, two detailed routes (one DRT-1231 at
  ``u_distributor.g_entry[2].data[102]/SE``), 1,123 s;
* round 3: 4 pins over 300 ps, the four lanes' ``scan_mode`` inputs (330 to 480 ps), which the
  constraints hold constant and ``repair_design`` leaves alone: no cell changed, so
  ``6_1_fill.odb`` stood.

The top's sign-off took 25.4 min at ``-j 12``, its ``drc`` group 1,515 s (release 1.0: 4,032 s
at ``-j 8``).

Results
-------

* Lane: ``SIGNOFF PASS bfp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record``. Setup +27.6 ps (SS), hold +1.5 ps (FF, input port ``scan_in[0]``),
  51.80 mW, IR 0.693% VDD and 0.593% VSS, clock slew 37.2 ps at TT, port skew 34.5 ps at SS. The
  ``rtl`` group proves all 4,529 registers of the lane (no point on random runs).
* Top: ``SIGNOFF PASS bfp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  faults, record``. Setup +21.9 ps (SS ``func``), hold +6.2 ps (FF, ``func`` and ``scan``,
  ``u_west_io.beat_data[217]`` into ``u_distributor.g_entry[2].data[217]``), 235.85 mW (of
  which sign-off's clock power 4.73 mW, each lane at its own 51.80 mW), IR 1.093% VDD and
  1.164% VSS, ``electrical`` 13 of 13 items (worst slew 281.3 ps at SS against 320). The ``rtl``
  group leaves 6 of 16,535 compare points (``u_distributor.due_row[0]`` to ``[5]``) to 64 random
  runs of 20,000 cycles.
* Own checks, all passed: flat timing (setup +21.9 ps at SS ``func``; hold +6.2 ps at FF in
  ``func`` and ``scan``, +22.5 ps at SS; lane copies at least 51.6 ps of setup (MY, SS) and
  21.8 ps of hold (R0, FF ``scan``) at their pins; ``core_clk_out`` -4.4 ps at SS and -0.8 ps at
  FF from the top registers' mean), scan (lane 4 chains, 4,529 flops; top 22 chains, 23,072
  flops), reset, SLVT (lane 9.75% of cells and 7.39% of area, top 5.60% and 4.47%), the
  selectivity loop (13 cycles with the result queue full, 11 in the other scenarios, grant order
  checked on 153,728 grants), the lane floorplan (core 100.332 x 169.290 um, starting utilization
  0.519), the top floorplan (die 290.790 x 378.810 um, 110,154 um2, aspect 1.3027; lane port
  registers at most 25.8, 20.9, 18.7 and 17.9 um from their lane pins, NW, NE, SW, SE), PLL
  keep-out (nearest cell 5.028 um), PLL IR (0.269% VDD, 0.762% VSS), PLL interface (control pins
  at least 3,425.3 ps of setup and 3,878.1 ps of hold against the 150 ps window; the ``pll_*``
  ports hold by 12.4 ps at FF, ``pll_trim[1]``) and IR sum (VDD 1.786%, VSS 1.757% of 2.5%).
* ``make handoff`` (phase 3) wrote its 27 files; the manifest passed. Its read-back of the lane's
  SDC in mode ``func`` at SS gives hold 25.77 ps against sign-off's 24.85 ps, inside the bound of
  0.5 ps plus the 0.92 ps between the two sessions' reference registers, which the ``MANIFEST``
  lists (``g_bank[4].u_bank.read_bits[2]`` in the hand-off, ``g_context[11].u_context.hash0[22]``
  in sign-off). The cause, read after this build, and its change are under "After the release".
* ``make report-clock-groups CLOCK_GROUPS_SIGNOFF=build/signoff/bfp_top`` on the build: 3,099
  hold buffers (1,878 at the clock tree stage, 1,221 at global route), and the trees, credit and
  power in the README's table.

Excerpts of ``make report-clock-groups``
----------------------------------------

On the release build, final stage, with sign-off's instance power
(``build/checks/clock_groups/final``)::

    SS: buffers by endpoint kind
    endpoint kind             endpoints  buffers  buffers an endpoint
    -----------------------------------------------------------------
    bus input into station 1        513      857                 1.67
    west beat input                 264     1123                 4.25
    other input                       7        7                 1.00
    scan shift                      591      930                 1.57
    functional                      517      182                 0.35
    all                            1892     3099

    clock     corner  registers min   mean    max  skew  lane clk pins min   mean    max
    core_clk      SS          385.8  411.3  445.0  59.2              169.7  175.1  180.5
    core_clk      FF          238.4  254.5  280.9  42.5              112.6  117.0  121.5
    fab_clk       SS          239.8  268.9  299.3  59.5                  -      -      -
    fab_clk       FF          141.6  165.2  189.7  48.1                  -      -      -

    part                                           cells  total mW
    clock trees, with the root nets below            918     4.732
    hold buffers                                    3099     1.205

    corner  pin                  edge  mean arrival A  edge - A  within 30 ps
    SS      core_clk_out (port)  406.9           411.3      -4.4           yes
    FF      core_clk_out (port)  253.7           254.5      -0.8           yes

By the largest part of each endpoint's requirement at SS, the 3,099 buffers go to derate 2,175,
library check 916 and skew 7. The gated groups split from the ungated tree at ``bfp_line_4/Y``
(207.6 ps at SS), which gives paths between them 24.5 ps of common-path credit at SS and 15.3 ps
at FF; the lane clock pins split at ``bfp_trunk_2/Y`` (12.0 and 7.9 ps). Core levels to the
registers are 11 to 13. The clock tree and detailed route databases are the same bytes as the first
release 1.1 build's (``4_cts.odb`` and ``5_route.odb`` compared by checksum), so that build's
clock tree stage readings (core 395.3 / 242.4 ps, skew 32.9 / 25.3 ps; own TT estimate of the trees
6.27 mW and of the hold buffers 0.37 mW) hold for this one.

``signoff run --release``
-------------------------

After ``make signoff`` had ended, the lock was put beside the checkout and both levels were run
with ``--release`` on the build, each with its own ``--out``:

* ``signoff run signoff/bfp_lane.toml --release -j 4 --out build/signoff/bfp_lane_release``:
  ``SIGNOFF PASS bfp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``;
  ``lock`` 3 of 3 items and ``record`` 15 of 15 passed, report marked release.
* ``signoff run signoff/bfp_top.toml --release -j 10 --out build/signoff/bfp_top_release``:
  ``SIGNOFF PASS bfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``; ``lock``
  and ``record`` passed, report marked release; its ``drc`` group took 1,927 s beside the lane's
  run.

Both started at 05:03, after ``make signoff`` had ended; the lane's ended at 05:27 and the top's at 05:37.

After the release
-----------------

The hand-off's SDC named another reference register than sign-off at the lane because the
hand-off session read the constraints with ``set_driving_cell`` held back, which
``write_timing_model`` needs, and so without the driving cell on the clock port: every register's
clock arrival reads 28.3 ps earlier at the lane at SS (mean 235.8 against 264.1 ps), and the
register nearest the mean changes among near-ties (read in ``sta`` on the first release 1.1
build's lane: with the driving cells, ``hash0[22]`` at 0.007 ps from the mean, as sign-off
chose; without them, ``read_bits[2]`` at 0.019 ps). Changing the parasitics had been ruled out
before (``runs/release_1_1_build_1.rst``). A change after this release writes the hand-off SDCs
from a session of their own with the driving cells read, and stops (FLW-948) if a session is
asked for a timing model and an SDC at once (seen stopping once). ``make handoff-views`` with it on
this build's databases, into a folder of its own: the lane's SDC names ``hash0[22]``, the read-back
in mode ``func`` at SS gives sign-off's hold, 24.85 ps, to the digit, the manifest lists no
register that sign-off chose otherwise and passes with its 27 files; the top's SDCs name the same
registers as before. That change is not in release 1.1's hand-off.

A second change after the release adds the worst paths from the west input ports to each flat
timing session (116d4d5). Run on this build's databases (in a separate output folder), it gives
``FLAT TIMING PASS`` with the same slacks as the build's own check, and west port hold at FF of
+17.7 ps in mode ``func`` and +9.2 ps in mode ``scan``, both on ``row_data[123]`` into
``u_west_io.beat_data[123]`` (at SS +57.3 and +41.3 ps, on ``row_valid``). A session of our own
on the top sign-off run's database, FF parasitics and constraints, whose worst hold equals
sign-off's 6.19 ps, reads +18.0 ps on the same path in mode ``func``.

Against release 1.0
-------------------

This section stood in the README at release 1.1.


The flow of release 1.1 holds these changes, each judged on a build and recorded in ``runs/``:

* a core clock trunk up the spine with equal branches to the four lane clock pins, a delay line that carries the top's registers to the lanes' own insertion delay, and a branch from the line to each clock gate, placed beside its registers, with no delay buffer ahead of a gate (``flow/bfp_top/clock_trunk.tcl``, ``flow/bfp_top/clock_balance.tcl``, record ``runs/bfp_top_trees_1.rst``);
* a fabric clock trunk down the spine to station 2, with station 1 clocked 70 ps before it inside the port-register window and the fabric reset synchronizer at the fabric mean as the bus budgets' reference (same record);
* hold repair in mode ``scan`` after the clock tree (``flow/bfp_top/scan_hold.tcl``);
* registers more than 30 um from their leaf clock buffer moved to a nearer leaf buffer of their group, and 15 ps more hold margin on the west row captures in the global route stage, the final ECO's hold margin at 6 ps (``runs/bfp_top_trees_2.rst``, which also reads where the clock tree stage's estimate and the routed tree part);
* the wire ECO in rounds, each later round extracting the routed result again (``runs/release_1_1_build_1.rst``);
* the lane's H3 parity trees mapped to XOR cells before ABC, which lets the ``rtl`` check prove the 404 lane points that release 1.0 left to random runs (record ``runs/rtl_proof_points.rst``), and a delay buffer on any lane port register that the lane's tree leaves more than 30 ps ahead of the mean;
* detailed routing at 14 threads, the top's sign-off at 12, and a log of each stage's time in ``build/build_times.tsv``, which ``make signoff`` prints as a table at its end (``scripts/build_times.py``); ``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv`` at a release build.

Figures of release 1.1 against release 1.0. The hold buffers, trees, credit and clock power are from ``make report-clock-groups`` (release 1.1: ``make report-clock-groups CLOCK_GROUPS_SIGNOFF=build/signoff/bfp_top`` on the release build; release 1.0: on its release build, or on its design rebuilt at 98a10b7 where a line says "clock tree stage"); "clock tree stage" figures of release 1.1 are from the first release 1.1 build, whose clock tree and detailed route databases (before the wire ECO) are the same bytes as the release build's; sign-off and flat figures from the runs named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (8049e98, release build)
   * - top hold buffers (goal at most 2,000)
     - 4,167: 3,840 at the clock tree, 327 at global route
     - 3,099: 1,878 at the clock tree, 1,221 at global route; none later
   * - of them by endpoint kind
     - bus inputs 2,068, west inputs 785, scan shift 758, other 556
     - bus inputs 857, west inputs 1,123, scan shift 930, functional 182, other inputs 7
   * - of them by the largest part of the requirement (SS)
     - derate 3,294, library check 730, skew 142
     - derate 2,175, library check 916, skew 7
   * - common-path credit, gated against ungated groups, SS / FF
     - 3.4 ps at SS, every pair of groups
     - 24.5 / 15.3 ps (split at ``bfp_line_4/Y``); lane pins 12.0 / 7.9 ps
   * - core insertion mean, SS / FF
     - 471.1 / 286.5 ps; clock tree stage 465.9 / 283.8 ps
     - 411.3 / 254.5 ps; clock tree stage 395.3 / 242.4 ps
   * - core skew over the top's registers, SS / FF
     - not read at the final stage; clock tree stage 29.2 / 21.1 ps
     - 59.2 / 42.5 ps (group means 394.5 to 443.2 ps at SS); clock tree stage 32.9 / 25.3 ps
   * - core levels to registers
     - 13 to 17 (clock tree stage)
     - 11 to 13
   * - fabric insertion mean and skew, SS / FF
     - clock tree stage: 263.5 / 171.0 ps, skew 19.4 / 17.7 ps, stations balanced
     - 268.9 / 165.2 ps, skew 59.5 / 48.1 ps (station 1 led by design: 243.7 against 294.0 ps at SS); clock tree stage 279.8 / 172.3 ps
   * - clock tree power, own TT estimate at the clock tree stage
     - 6.76 mW
     - 6.27 mW
   * - hold buffer power, same estimate
     - 0.60 mW
     - 0.37 mW
   * - clock trees and hold buffers with sign-off's activity (final)
     - not read
     - 4.73 mW and 1.21 mW
   * - top power (each lane at its own run's figure)
     - 236.46 mW (lanes 51.78 mW; the top's own cells and the PLL 29.34 mW)
     - 235.85 mW (lanes 51.80 mW; the top's own cells and the PLL 28.65 mW), of which sign-off's clock power 4.73 mW
   * - worst top hold at FF, sign-off
     - +2.1 ps (``scan``, ``row_data[261]``)
     - +6.2 ps (``func`` and ``scan``, ``u_west_io.beat_data[217]`` into ``u_distributor.g_entry[2]``)
   * - worst hold at FF, flat timing
     - +0.6 ps (``scan``)
     - +6.2 ps in ``func`` and ``scan`` (the same path)
   * - worst hold at the west input ports at FF
     - +2.1 ps sign-off, +0.6 ps flat
     - ``func``: +17.7 ps flat, +18.0 ps in a session of our own on sign-off's database, FF parasitics and constraints, whose worst hold equals sign-off's 6.19 ps (``row_data[123]`` into ``u_west_io.beat_data[123]``); ``scan``: +9.2 ps flat on the same path; sign-off's worst ``scan`` hold over all paths is +6.2 ps, so its west port paths hold by at least that (flat timing with the west port lines of 116d4d5, run on the release build's databases)
   * - setup, top and lane sign-off
     - +11.5 ps, +15.5 ps
     - +21.9 ps, +27.6 ps
   * - forwarded clock, edge minus A, SS / FF
     - -18.5 / +14.1 ps
     - -4.4 / -0.8 ps (flat timing; ``make report-clock-groups`` -4.4 / -0.8 ps)
   * - ``make signoff`` from a clean checkout
     - 6 h 18 min (the design rebuilt at 98a10b7)
     - 3 h 11 min
   * - sign-off
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels, and with ``--release``


The trunk keeps its common-path credit after routing (24.5 ps at SS), the hold buffers fell by a quarter, the worst top hold rose from +2.1 to +6.2 ps and the west input hold is no longer the top's worst, but the gated groups still drift apart from the clock tree stage's estimate once routed (group means 394.5 to 443.2 ps at SS), and the global route stage repairs against that drift: the goal of 2,000 hold buffers is missed after three attempts: the first candidate (2,969 at its final stage, the best value), a 25 ps lead for the west group (judged at the clock tree stage and dropped) and the release flow (3,099). ``runs/bfp_top_trees_1.rst`` and ``runs/bfp_top_trees_2.rst`` give the causes, and the second also weighs a balance on global-route parasitics, not built.

