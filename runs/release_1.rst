Release 1.0: make signoff from a clean checkout
===============================================

Version 1.0 is commit d76b273. Its build is ``make signoff`` from a clean checkout with an empty
build folder, then ``signoff run --release`` at both levels. The build ran in three passes over
one build folder, because a session stop ended the first one. Each later pass checked out a newer
commit in the same worktree, and ``make signoff`` brought every stage up to date by the content
stamps of its inputs. No stage ran again in either later pass, since no commit after 05ebaa3
changed a stage's input.

Set-up
------

- Checkout: a new worktree of 05ebaa3 with no local change, and a new, empty build folder
  linked as ``build``. The lock sits beside the checkout, so every sign-off run compared it
  (``lock`` passes).
- Threads as the flow pins them: 8 for each level's stages and ``-j 8`` for each sign-off run
  called by ``make signoff``.
- Commits after 05ebaa3 and what they change:

  ==========  ==========================================================================
  commit      change
  ==========  ==========================================================================
  a9c67b7     README, run records, ``doc/``, the flat timing check's port-budget reference
              (``scripts/flat_reference.tcl``, ``scripts/flat_timing.*``), the pending row
  d76b273     the loop bench's grant order check, ``tb/README.rst``, the pending list
              emptied, the hand-off read-back's reference arrivals and TT reading
  ==========  ==========================================================================

Pass 1, 05ebaa3 (24 December 21:47 to the session's stop)
----------------------------------------------------------

The lane ran from synthesis to GDS and its views (detailed route 1 h 26 min at 8 threads under
load), then lane sign-off run 9 and ``--release``, both SIGNOFF PASS. The top ran to GDS: its
``5_route.odb`` is the same bytes as build 4's, its slew ECO placed the same 30 buffers as build 5
(29 ``BUFx2_ASAP7_75t_L``, one ``BUFx16f_ASAP7_75t_R``, ``wire eco: done in 3872 s``), and its
``6_final.odb`` and ``6_final.v`` are the same bytes as build 5's. The top's sign-off run began at
03:14 and was ended by the stop.

Pass 2, a9c67b7 (25 December 03:36 to 05:07)
--------------------------------------------

Every stage was up to date. Lane sign-off run 10 and top sign-off run 7 gave SIGNOFF PASS, every
own check passed and ``make handoff`` wrote its views::

    figures: ... power_mw=51.78 period_ns=0.8888 setup_slack_ns=0.015511 hold_slack_ns=0.004716 ...
    SIGNOFF PASS bfp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=236.46 period_ns=8 setup_slack_ns=0.011462 hold_slack_ns=0.00212 ...
    SIGNOFF PASS bfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Pass 3, d76b273, the release commit
-----------------------------------

``make signoff`` started at 05:12 with every stage up to date, and ended at 06:42. Lane
sign-off run 11 and top sign-off run 8 gave the same figures as runs 10 and 7, every own check
passed, and ``make handoff`` wrote 27 files with a ``MANIFEST`` of a clean tree at d76b273::

    SIGNOFF PASS bfp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    bfp_top: SIGNED OFF. ... It judged this database: the checksums of 6_final.odb and
      6_final.gds are among its inputs. The run record holds figures of another run (9 of 14 equal).

The record line means that ``runs/signoff.csv`` still holds the top's figures of build 4; the
``record`` group passes on it (16 of 16 items).

The flat timing check printed the same report, line for line, as in pass 2. The loop bench ran
its two new scenarios and the grant order check::

    loop: grant order checked on 153728 grants against a waiting request, 51 first grants under a new order (3 with other requests waiting)
    LOOP PASS

Beside it, at the same commit, ``signoff run signoff/bfp_lane.toml --release -j 4 --out
build/signoff/bfp_lane_release`` gave ``SIGNOFF PASS bfp_lane: 29 passed`` with the figures of
run 11, and its ``report.json`` carries ``"release": true``. After lane run 11 had ended,
``signoff run signoff/bfp_top.toml --release -j 6 --out build/signoff/bfp_top_release`` gave
``SIGNOFF PASS bfp_top: 30 passed`` with the figures of run 8 (started 05:53, ended 07:06), and its
``report.json`` carries ``"release": true``.

Figures
-------

From pass 3 (lane sign-off run 11, top sign-off run 8, the own checks and ``make handoff``),
unless a line names pass 2.

==========================================  ======================================================
item                                        release 1.0
==========================================  ======================================================
lane setup, hold (SS, FF, both modes)       +15.5 ps, +4.7 ps
top setup, hold (lanes as views)            +11.5 ps (SS ``func``), +2.1 ps (FF ``scan``,
                                            ``row_data[261]``)
flat setup, hold                            +10.9 ps (SS ``func``), +0.6 ps (FF ``scan``)
lane copies at their pins, flat             setup at least 66.6 ps (MY), hold at least 12.1 ps (R0)
forwarded clock, edge minus A               -18.5 ps SS, +14.1 ps FF (window 30 ps)
power                                       lane 51.78 mW, top 236.46 mW
static IR, lane + top                       VDD 0.547% + 1.094% = 1.641%, VSS 0.580% + 1.166% =
                                            1.746% (limit 2.5%)
PLL pins IR                                 VDD 0.266%, VSS 0.760%
PLL control window, ports                   setup 3403.5 ps SS, hold 3877.2 ps FF; ports setup
                                            4385.7 ps SS, hold 12.1 ps FF (``pll_bandwidth[1]``)
PLL keep-out                                nearest instance 5.022 um; no signal wiring over it
lane port registers, largest (mean)         NW 25.7 (6.1), NE 26.3 (6.6), SW 18.9 (6.3), SE 18.1
                                            (5.9) um
SLVT                                        lane 10.88% of cells, top 5.43%
scan                                        lane 4 chains, 4,529 flops; top 22 chains, 23,072 flops
mutants                                     top 29 of 30, 18 of 20; lane 26 of 30, 17 of 20
coverage                                    top 801 of 801 lines, 272 of 272 branches; lane 348
                                            of 348, 107 of 107
hold buffers at the top (pass 2)            4,167 (3,840 at the clock tree, 327 at global route)
==========================================  ======================================================

``make report-clock-groups`` on the same database (pass 2, a9c67b7) shares the hold buffers out
by the largest part of their endpoint's hold requirement at SS::

    path kind       largest part  endpoints  buffers
    functional             check         49        8
    functional            derate       2042     3258
    functional              skew         72      142
    scan shift             check        392      722
    scan shift            derate         13       36

Of all 4,167, 2,068 sit on the bus input ports into the first station and 785 on the
west beat registers' inputs, whose budgets count from a register's clock arrival with no
common-path credit. The worst path between clock groups is +11.5 ps at SS (an ungated
distributor register into the SE lane port's row gate group) with 3.4 ps of common-path
credit, the same on every pair of groups.

What was not run
----------------

- No pass rebuilt a stage, so the stages' logs are those of pass 1 (05ebaa3); the stamps show
  that their inputs are the same at d76b273.
- The lane's GDS and SPEF are not compared byte for byte with earlier builds' beyond what pass 1
  recorded (SPEF differs only in its date line; GDS structure records carry dates).
- The SRAMs have a typical view only, so SS and FF timing through them rests on the 10% derate of
  the lane's constraints (*Chip integration*, section "Estimates and approximations").
