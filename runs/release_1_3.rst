Release 1.3: make signoff from a clean checkout
===============================================

Version 1.3 is commit 9ef80fe. Its build is ``make signoff SIGNOFF_ARGS=--record`` in one pass
from a clean clone of that commit with an empty build folder and no lock beside it, then
``signoff run --release`` at both levels with the lock beside the checkout. Against release 1.2
it adds spare cells to both levels, resets T to 48 instead of 65535, and mends the core reset
against a PLL lock loss (*Core reset: a release seen while the PLL lock is low*, in the run
records). This record gives the build, its times, its results and what it leaves open.

Set-up
------

* Checkout: ``git clone`` of 9ef80fe into a new folder, a new and empty build folder linked as
  ``build``, no ``../shared``. The machine had 15 cores and 47 GB. Beside the build ran
  ``.ci/run`` on a clone of 28ce0dd at the lowest priority (00:54 to 01:17, exit 0 in 1,408 s),
  and for a few minutes during the lane's placement one openroad session of our own on a copy of
  an earlier build's top (a global route of the placement below).
* Threads as the flow pins them: 8 for each level's stages, 14 for detailed routing, ``-j 8``
  for the lane's sign-off run and ``-j 12`` for the top's.
* ``SIGNOFF_ARGS=--record``: both sign-off runs wrote their figures to ``runs/signoff.csv``
  instead of comparing them. The renewed file was committed in the build's checkout as 2d3296c,
  on top of 28ce0dd, which changes only documents after 9ef80fe, and ``make handoff`` was run
  again there.
* Started 00:34:30 on 27 December, ended 02:50:35 (``make signoff`` ended with both verdicts and
  every own check passing, exit 0).

Two earlier starts of this release are not the release. The first, of 1aa1222, was stopped
during the lane's floorplan so that the PLL interface check could accept the new lock
synchronizer (d3174eb). The second, of d3174eb, stopped in the top's global placement on
GPL-0307: the routability mode read a weighted congestion of 1.37 from the bus wires between
the fixed pins and the fenced stations, inflated the top-level cells by 65% and diverged at
iteration 310. On a copy of its ``3_2_place_iop.odb`` a smaller step (``MAX_PLACE_STEP_COEF``
1.03) read 1.17, then 1.10 three times, reverted to its snapshot four times and had not
converged at iteration 1,470, while placement without the routability mode converged at
iteration 390 (overflow 0.099). A global route of that placement at 4 threads left 253
overflowed edges (M2 92, M3 137) before any repair or legalization; the flow's own global route
of the release build then had none. 9ef80fe turns the mode off for the top.

Stage times
-----------

From ``build/build_times.tsv``, as ``scripts/build_times.py`` printed it at the end of
``make signoff`` (minutes; start in h:mm from the first stage)::

    phase/1 lane sign-off, both levels to GDS                   0:00    107.6
    build/bfp_lane/stamps/synth                                 0:00      0.9
    build/bfp_lane/stamps/plan                                  0:00      0.0
    build/bfp_lane/stamps/floorplan                             0:01      1.2
    build/bfp_lane/stamps/place                                 0:02      3.8
    build/bfp_top/stamps/lane_views                             0:05      0.5
    build/bfp_lane/stamps/cts                                   0:05      3.2
    build/bfp_top/stamps/synth                                  0:06      0.9
    build/bfp_top/stamps/plan                                   0:07      0.0
    build/bfp_top/stamps/floorplan                              0:07      1.2
    build/bfp_top/stamps/place                                  0:08      6.4
    build/bfp_lane/stamps/grt                                   0:09      4.8
    build/bfp_lane/stamps/route                                 0:13     25.2
    build/bfp_lane/stamps/final                                 0:39      3.7
    build/bfp_lane/stamps/gds                                   0:42      0.1
    build/bfp_lane/stamps/views                                 0:42      1.4
    build/bfp_top/stamps/cts                                    0:44      5.9
    signoff/bfp_lane                                            0:44     10.2
    build/bfp_top/stamps/grt                                    0:50      8.6
    build/bfp_top/stamps/route                                  0:58     23.9
    build/bfp_top/stamps/wire_eco                               1:22     18.6
    build/bfp_top/stamps/final                                  1:41      6.0
    build/bfp_top/stamps/gds                                    1:47      0.2
    phase/2 top sign-off, layout checks                         1:47     20.4
    signoff/bfp_top                                             1:47     20.3
    phase/3 checks on the sign-off runs, self-tests, hand-off   2:07      8.1
    build: 2:16 (h:mm) from the first step's start to the last step's end

The build took 2 h 16 min, against release 1.2's 2 h 31 min; the top's wire ECO took 18.6 min
against 42.9. ``make signoff`` has no ECO phase any more: release 1.3's change is in the RTL.

Results
-------

* Lane: ``SIGNOFF PASS bfp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record``. Setup +22.9 ps (SS, ``u_grant.bank_request[54]`` into
  ``u_grant.bank_request[127]``), hold +9.6 ps (FF, input port ``scan_in[3]`` into
  ``cfg_data_q[21]``), 30.40 mW, IR 0.561% VDD and 0.543% VSS, clock slew 35.0 ps at TT, port
  skew 30.3 ps, die 17,093.6 um2, 23,129 cells after synthesis, 28,941 placed. The ``rtl`` group
  proves all 4,537 registers' next states. Mutants 26 of 30 and 16 of 20; coverage 348 of 348
  lines and 107 of 107 branches. The lane is the one built alone from 4b096e2 (same figures).
* Top: ``SIGNOFF PASS bfp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  faults, record``. Setup +5.8 ps (SS, ``u_distributor.read_select[1]`` into
  ``u_lane_port_se.lane_row_key0[10]``), hold +6.0 ps (FF, ``u_west_io.beat_data[203]`` into
  ``u_distributor.g_entry[3].data[203]``), 147.03 mW (each lane at its own 30.4 mW), IR 0.837%
  VDD and 1.047% VSS, 20,289 cells after synthesis. The ``rtl`` group proves all 4,996
  registers' next states, 4,951 clocks and resets, 551 outputs and 1,062 macro inputs. Mutants
  29 of 30 and 18 of 20; coverage 808 of 808 lines and 274 of 274 branches. Crossings: the lock
  into the clear of both stages of ``u_reset.u_lock_sync`` under the ``reset`` entry, into the
  reference domain's first stage under the ``synchroniser`` entry.
* Bench and gate-level simulation (top sign-off run): 17 of 17 and 24 of 24. Every rise of
  ``core_rst_n_out`` was checked against the PLL lock: 78 in the twelve runs, 53 of them in
  ``resets`` (which now stops the PLL after each core edge of a release), 5 in ``pll`` and 5 in
  ``resets_alone``, the earliest 20 core cycles after lock, none with the lock low.
* Own checks, all passed: flat timing (setup +5.8 ps at SS ``func``, the top's worst path above;
  hold +6.0 ps at FF in ``func`` and ``scan``, the same path; lane copies at least 60.2 ps of
  setup and 18.4 ps of hold at their pins; west input ports hold +17.1 and +11.4 ps at FF;
  ``core_clk_out`` 2.2 ps at SS and 5.8 ps at FF from the top registers' mean), scan (lane 4
  chains, 4,529 flops; top 22 chains, 23,064 flops, with the lock synchronizer's two flops
  counted apart), four-state reset (``rst_n`` at 3.556 ns, on both synthesized netlists), core
  reset window (80 cases, and its self-test failing as it must), SLVT (lane 10.7% of cells and
  8.1% of area, top 7.2% and 5.5%), the selectivity loop (13 cycles at worst), the lane
  floorplan, the top floorplan (die 290.790 x 378.810 um, aspect 1.3027; lane port registers at
  most 15.4, 18.7, 17.8 and 18.3 um from their lane pins through buffers, NW, NE, SW, SE), PLL
  keep-out (5.040 um), PLL IR (0.134% VDD, 0.381% VSS), PLL interface (control pins at least
  3,421.5 ps of setup and 3,900.3 ps of hold; the ``pll_*`` ports hold by 13.1 ps at FF, ``pll_enable``; the lock reaches the reference
  domain's first stage and the clear of both stages of the core's lock synchronizer and nothing
  else) and IR sum (VDD 1.399%, VSS 1.590% of 2.5%).
* ``make report-clock-groups CLOCK_GROUPS_SIGNOFF=build/signoff/bfp_top``: 2,823 top hold
  buffers (release 1.2: 2,738; the development build with spares: 3,147) leading to 1,991
  endpoints; by endpoint kind, bus inputs 854, west inputs 839, scan shift 831, functional 290,
  other inputs 9. Core insertion mean 433.0 / 273.6 ps (SS / FF), skew 54.9 / 35.0 ps; fabric
  269.7 / 166.1 ps, skew 61.6 / 50.1 ps. Hold buffers 0.98 mW with sign-off's activity.
* Spare lists of the hand-off: the lane's 2,551 control registers have a whole cluster within
  25.1 um at most (``u_config.u_queue.g_entry[2].stored[54]``, 30 allowed), the top's 2,484
  within 37.1 um (``u_rob.write_pass[1]``, 45 allowed).
* ``make handoff`` in the build and again at 2d3296c: 29 files (both levels' spare lists
  added to release 1.2's 27), manifest passed, "clean tree" at 2d3296c. The read-back of the
  hand-off SDCs in mode ``func`` at SS gives sign-off's slacks to the digit at both levels (lane
  setup 22.93 ps, hold 29.62 ps; top 5.81 and 28.86 ps).

``signoff run --release``
-------------------------

After ``make signoff`` had ended and 2d3296c was committed, the lock was put beside the checkout
and both levels were run with ``--release`` on the build, each with its own ``--out``, beside the
second ``make handoff``:

* ``signoff run signoff/bfp_lane.toml --release -j 4 --out build/signoff/bfp_lane_release``:
  ``SIGNOFF PASS bfp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``;
  ``lock`` 3 of 3 items and ``record`` 15 of 15 passed, report marked release.
* ``signoff run signoff/bfp_top.toml --release -j 8 --out build/signoff/bfp_top_release``:
  ``SIGNOFF PASS bfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``; ``lock``
  3 of 3 and ``record`` 16 of 16 passed, report marked release; its ``drc`` group took 1,733 s.

Both started at 03:00; the lane's ended at 03:16 and the top's at 03:28. The lock was taken away
again afterwards.

What stays open
---------------

* The top's setup slack is +5.8 ps at SS, against +36.9 ps in release 1.2, on a path from the
  distributor across the spine into the SE lane port. The new placement (without the routability
  mode) was not compared with release 1.2's, so that cause is likely but not shown.
* The top has 2,823 hold buffers, 85 more than release 1.2, and its VSS drop rose from 0.942% to
  1.047%, at a hold buffer by the north edge; neither cause was read further.
* The two flops of the core's lock synchronizer stand off the scan chains, since the kit has no
  scan flop with an asynchronous clear, so scan does not reach their faults.
* The mend rests on a requirement on the PLL, that its clock runs at least eight core cycles after
  its lock falls; the behavioral model carries it, the analog PLL must meet it.
* The lane's control mutants stay at 16 of 20, as in release 1.2 (*Ditchling-BFP testbench*,
  section "Known mutant survivors").
* Not run on this build: our own session for the worst hold into an SRAM (release 1.2: +21.8 ps),
  ``make report-lane-clock-groups`` and ``make report-power``.
