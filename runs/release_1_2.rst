Release 1.2: make signoff from a clean checkout
===============================================

Version 1.2 is commit f9c6ee6. Its build is ``make signoff SIGNOFF_ARGS=--record`` in one pass
from a clean clone of that commit with an empty build folder and no lock beside it, then
``signoff run --release`` at both levels with the lock beside the checkout. It recovers power on
release 1.1's workload with the same outline rules, constraints, period and targets (README,
section "Release 1.2 against release 1.1"; tables in *Power at release 1.2*). This record gives
the build, its times, its results and what it leaves open.

Set-up
------

* Checkout: ``git clone`` of f9c6ee6 into a new folder, a new and empty build folder linked as
  ``build``, no ``../shared``. The machine had 15 cores and 47 GB. Beside the build ran
  ``.ci/run`` on another clone of the same commit at lower priority (07:43 to 07:54) and, for a
  few minutes during the lane's placement, two openroad sessions of our own on older build
  folders.
* Threads as the flow pins them: 8 for each level's stages, 14 for detailed routing, ``-j 8``
  for the lane's sign-off run and ``-j 12`` for the top's.
* ``SIGNOFF_ARGS=--record``: both sign-off runs wrote their figures to ``runs/signoff.csv``
  instead of comparing them. The renewed file was then committed in the build's checkout as
  4b7de9e, which differs from f9c6ee6 in that file alone, and ``make handoff`` was run again
  there, so the hand-off's ``MANIFEST`` reads "Commit 4b7de9e..., clean tree" (release 1.1's read
  "tree with local changes").
* Started 07:43:05 on 26 December, ended 10:14:51 (``make signoff`` ended with both verdicts and
  every own check passing).

Two earlier builds of this change are not the release. The first, of ff89daf, failed lane
sign-off on setup and on the die area goal (*Power recovery 1: a clock gate for each SRAM*). The
second, of b95b58d, was stopped during the lane's placement once the SRAM gate's reset term had
been found to cost 0.9 mW a lane, so that f9c6ee6 could carry that change as well.

Stage times
-----------

From ``build/build_times.tsv``, as ``scripts/build_times.py`` printed it at the end of
``make signoff`` (minutes; start in h:mm from the first stage)::

    phase/1 lane sign-off, both levels to GDS       0:00    126.5
    build/bfp_lane/stamps/synth                     0:00      0.9
    build/bfp_lane/stamps/plan                      0:00      0.0
    build/bfp_lane/stamps/floorplan                 0:00      1.4
    build/bfp_lane/stamps/place                     0:02      4.5
    build/bfp_top/stamps/lane_views                 0:06      0.6
    build/bfp_lane/stamps/cts                       0:06      3.7
    build/bfp_top/stamps/synth                      0:07      1.0
    build/bfp_top/stamps/plan                       0:08      0.0
    build/bfp_top/stamps/floorplan                  0:08      1.3
    build/bfp_top/stamps/place                      0:09      8.8
    build/bfp_lane/stamps/grt                       0:10      4.6
    build/bfp_lane/stamps/route                     0:15     23.4
    build/bfp_lane/stamps/final                     0:38      3.1
    build/bfp_lane/stamps/gds                       0:41      0.1
    build/bfp_lane/stamps/views                     0:41      1.1
    build/bfp_top/stamps/cts                        0:42      5.3
    signoff/bfp_lane                                0:42      9.4
    build/bfp_top/stamps/grt                        0:48      7.7
    build/bfp_top/stamps/route                      0:55     22.1
    build/bfp_top/stamps/wire_eco                   1:17     42.9
    build/bfp_top/stamps/final                      2:00      5.5
    build/bfp_top/stamps/gds                        2:06      0.2
    phase/2 top sign-off, layout checks             2:06     18.7
    signoff/bfp_top                                 2:06     18.6
    phase/3 checks on the sign-off runs, hand-off   2:25      6.5
    build: 2:31 (h:mm) from the first step's start to the last step's end

The build took 2 h 31 min, against release 1.1's 3 h 11 min. The wire ECO ran in two rounds that
changed cells (round 1: 50 input pins over 280 ps, 48 cells added or resized, one detailed route
that stopped on DRT-1231 at ``u_distributor.g_entry[1].data[186]/SI``, a pin that no edit
touched, and was routed again, 1,632 s; round 2: 6 pins over 300 ps, 1 cell, 817 s) and a third
that found only the lanes' ``scan_mode`` inputs (308 to 437 ps), which the constraints hold
constant, so ``6_1_fill.odb`` stood. The top's sign-off took 18.6 min.

Results
-------

* Lane: ``SIGNOFF PASS bfp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record``. Setup +16.0 ps (SS, ``g_context[5].u_context.sampled`` into
  ``u_grant.context_mask[117]``), hold +6.7 ps (FF, input port ``scan_in[0]``), 30.39 mW, IR
  0.642% VDD and 0.445% VSS, clock slew 29.3 ps at TT, port skew 26.9 ps at SS, die 17,093.6 um2,
  23,129 cells after synthesis. The ``rtl`` group proves every lane register. Mutants 26 of 30
  and 16 of 20.
* Top: ``SIGNOFF PASS bfp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  faults, record``. Setup +36.9 ps (SS), hold +6.6 ps (FF), 150.14 mW (each lane at its own
  30.39 mW), IR 0.774% VDD and 0.942% VSS. The ``rtl`` group proves all 4,996 registers' next
  states and no point rests on random runs (release 1.1: 6 of 16,535 points did). Mutants 29 of
  30 and 18 of 20.
* Own checks, all passed: flat timing (setup +15.5 ps at SS ``func``, inside ``u_lane_se`` from
  a context to the grant; hold +6.6 ps at FF in ``func`` and ``scan``,
  ``u_west_io.beat_data[98]`` into ``u_distributor.g_entry[0].data[98]``; lane copies at least
  58.3 ps of setup and 15.0 ps of hold at their pins; west input ports hold +15.9 and +11.5 ps at
  FF; ``core_clk_out`` +1.4 ps at SS and +6.0 ps at FF from the top registers' mean), scan (lane
  4 chains, 4,529 flops; top 22 chains, 23,066 flops), reset, SLVT (lane 10.7% of cells and 8.1%
  of area, top 7.6% and 5.8%), the selectivity loop (13 cycles at worst, grant order checked on
  153,728 grants), the lane floorplan (core 100.332 x 169.290 um, starting utilization 52.2%),
  the top floorplan (die 290.790 x 378.810 um, aspect 1.3027; lane port registers at most 26.1,
  26.1, 20.1 and 14.5 um from their lane pins, NW, NE, SW, SE), PLL keep-out (5.028 um), PLL IR
  (0.270% VDD, 0.762% VSS), PLL interface (control pins at least 3,429.1 ps of setup and
  3,880.4 ps of hold; the ``pll_*`` ports hold by 13.3 ps at FF, ``pll_trim[2]``) and IR sum (VDD
  1.416%, VSS 1.386% of 2.5%).
* ``make handoff`` in the build and again at 4b7de9e: 27 files, merged GDS checked, manifest
  passed, "clean tree" at 4b7de9e. The read-back of the hand-off SDCs in mode ``func`` at SS gives
  sign-off's slacks to the digit at both levels (lane setup 16.03 ps, hold 25.34 ps; top 36.93
  and 30.47 ps).
* ``make report-clock-groups CLOCK_GROUPS_SIGNOFF=build/signoff/bfp_top``: 2,738 top hold
  buffers (release 1.1: 3,099), 2,031 at the clock tree stage, 1 in its scan hold step and 706 at
  global route; by
  endpoint kind, bus inputs 752, west inputs 372, scan shift 878, functional 729, other inputs 7.
  Core insertion mean 398.6 / 245.5 ps (SS / FF), skew 60.5 / 53.8 ps, the gated groups' means
  379.6 to 416.5 ps at SS (release 1.1: 394.5 to 443.2 ps); fabric 274.3 / 169.5 ps, skew 69.0 /
  55.6 ps. Clock trees 4.71 mW and hold buffers 0.89 mW with sign-off's activity.

The lane's own gated groups, read by ``make report-lane-clock-groups`` on the lane sign-off runs
of both releases (all sinks, SS / FF):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
   * - all sinks, mean and skew
     - 283.8 ps, 115.1 ps / 163.3 ps, 71.5 ps
     - 273.6 ps, 74.5 ps / 156.9 ps, 45.7 ps
   * - SRAM clock pins
     - on buffers of their own beside the ungated tree, earliest sink 211.4 ps at SS
     - behind their gates, mean 262.2 ps (228.0 to 286.9) / 143.8 ps
   * - registers behind no gate
     - 297.9 ps (with the SRAMs) / 173.8 ps
     - 271.1 ps / 158.9 ps
   * - lane hold buffers
     - 4,578
     - 4,637

``signoff run --release``
-------------------------

After ``make signoff`` had ended and 4b7de9e was committed, the lock was put beside the checkout
and both levels were run with ``--release`` on the build, each with its own ``--out``, beside the
second ``make handoff``:

* ``signoff run signoff/bfp_lane.toml --release -j 4 --out build/signoff/bfp_lane_release``:
  ``SIGNOFF PASS bfp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``;
  ``lock`` 3 of 3 items and ``record`` 15 of 15 passed, report marked release.
* ``signoff run signoff/bfp_top.toml --release -j 8 --out build/signoff/bfp_top_release``:
  ``SIGNOFF PASS bfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``; ``lock``
  3 of 3 and ``record`` 16 of 16 passed, report marked release; its ``drc`` group took 1,589 s.

Both started at 10:15; the lane's ended at 10:31 and the top's at 10:43. The lock was taken away
again afterwards.

What stays open
---------------

* The lane's control mutants are 16 of 20 against release 1.1's 17. The RTL change draws a new
  control mutant, the address gate's enable stuck at 1, which changes only power, so no test at
  the top's ports can catch it (*Ditchling-BFP testbench*, section "Known mutant survivors").
* The lane's and the top's items of 0.5 mW or more that stay are listed with their reasons in
  *Power at release 1.2*. The largest recoverable one is the lane's 861 registers behind no gate
  (1.20 mW at their clock pins), not attempted in this release.
* Our own session on the lane's sign-off database reads the worst hold at 14.7 ps where sign-off
  reads 6.7 ps, on the same ``scan_in[0]`` kind of input port path, so that session does not read
  input ports as sign-off does. Its SRAM input figure (+21.8 ps) is a register-to-macro path, which
  the port constraints do not touch.
