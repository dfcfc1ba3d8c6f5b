Release 1.4: full scan again
============================

Version 1.4 is commit f440c98 with da3b0c5's change to the top's wire ECO. Against release 1.3
it restores full scan: the core's lock synchronizer is a plain ``bfp_sync`` again, and the PLL
lock also gates the core's release as it comes, so that a lock loss still holds the core reset
before any clock edge (*Core reset: a release seen while the PLL lock is low*, section "Full scan
again", in the run records). Its build is ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of f440c98 with an empty build folder and no lock beside it, then the same at da3b0c5 in
that folder, then ``signoff run --release`` at both levels with the lock beside the checkout.
This record gives the build, its times, its results and what it leaves open.

Set-up
------

* Checkout: ``git clone`` of f440c98 into a new folder, a new and empty build folder linked as
  ``build``, no ``../shared``. The machine had 15 cores and 47 GB. Beside the build ran a
  ``signoff run --only mutants,coverage`` of the top at ``-j 3`` on the working tree (04:36 to
  04:53) and ``.ci/run`` on a clone of f440c98 at the lowest priority (exit 0 in 603 s), and for a
  few minutes our own sessions on the placed top (a crossings run and the PLL interface check on
  a netlist written from it).
* Threads as the flow pins them: 8 for each level's stages, 14 for detailed routing, ``-j 8``
  for the lane's sign-off run and ``-j 12`` for the top's.
* ``SIGNOFF_ARGS=--record``: both sign-off runs wrote their figures to ``runs/signoff.csv``
  instead of comparing them. The renewed file was committed in the build's checkout as 6e990bf,
  on top of 408b91b, which changes only documents after da3b0c5, and ``make handoff`` was run
  again there.
* First pass: started 04:16:02 on 27 December, ended 06:45 (2 h 29 min, ``make signoff`` exit 0
  with the top's verdict SIGNOFF FAIL: ``make signoff`` goes on to the own checks after a failed
  verdict and prints both verdicts at its end).
* Second pass: the checkout fast-forwarded to da3b0c5 (one file changed,
  ``flow/bfp_top/wire_eco.tcl``), ``make signoff SIGNOFF_ARGS=--record`` again in the same build
  folder, 06:50 to 07:56 (1 h 6 min, exit 0). Every stage up to the top's routing, and every lane
  stage, was current by the content of its inputs and was not run again; the top's wire ECO,
  final stage and GDS, both sign-off runs and every own check ran again.

One earlier start of this release, of 4790801, was stopped during the lane's clock tree to
correct a comment in ``rtl/bfp_top_reset.sv`` (b46e150), so that the layout holds the RTL as
committed.

First pass and its failure
--------------------------

The first pass gave SIGNOFF PASS for the lane and SIGNOFF FAIL for the top, whose only failed
group was ``electrical``: 16 pins over the 320 ps slew limit at FF in modes ``func`` and ``scan``,
the worst ``_18576_/A1`` at 328.8 ps. Every other group and every own check passed (top setup
+13.0 ps, hold +6.4 ps, 146.84 mW). All 16 pins are select pins of 64 multiplexers on one net,
driven by a BUFx16f repair buffer (``wire12947``) at the east end of a 37 um row of loads on low
metal: in an ``sta`` session with sign-off's FF parasitics the edge is 12.0 ps at the buffer's
output, 109.0 ps at the nearest load and 328.8 ps at the farthest. The wire ECO had listed the
pins in both of its rounds (332.4 and 330.9 ps in its own extraction), but ``repair_design``
changed no cell: the session has no estimated parasitics, so it sizes on pin loads, and the
driver has no larger size.

da3b0c5 gives such a net a second buffer. After ``repair_design``, each net with an input pin
still over the round's bound and no lane pin on it has the farther half of its loads, by distance
from its driver, moved onto a new BUFx12f at their mean place, and the new buffer is legalized
and routed with its neighbours like any changed cell. In the second pass round 1 split that net
(32 of 64 loads onto ``wire_eco_split_1_0`` at 67.21, 189.73 um) and added or resized 28 cells
in all; round 2 found only the lanes' ``scan_mode`` pins, which the constraints hold constant.

Stage times
-----------

From ``build/build_times.tsv`` (minutes; start in h:mm from the first stage of the first pass)::

    build/bfp_lane/stamps/synth                                 0:00      0.9
    build/bfp_lane/stamps/floorplan                             0:00      1.2
    build/bfp_lane/stamps/place                                 0:02      4.3
    build/bfp_top/stamps/lane_views                             0:06      0.5
    build/bfp_lane/stamps/cts                                   0:06      3.2
    build/bfp_top/stamps/synth                                  0:06      0.9
    build/bfp_top/stamps/floorplan                              0:07      1.1
    build/bfp_top/stamps/place                                  0:09      5.9
    build/bfp_lane/stamps/grt                                   0:09      4.3
    build/bfp_lane/stamps/route                                 0:14     24.2
    build/bfp_lane/stamps/final                                 0:38      3.5
    build/bfp_lane/stamps/views                                 0:41      1.4
    build/bfp_top/stamps/cts                                    0:43      6.0
    signoff/bfp_lane                                            0:43     10.7
    build/bfp_top/stamps/grt                                    0:49      8.4
    build/bfp_top/stamps/route                                  0:57     26.5
    build/bfp_top/stamps/wire_eco                               1:24     21.9
    build/bfp_top/stamps/final                                  1:46      7.4
    signoff/bfp_top                                             1:53     25.0
    phase/3 checks on the sign-off runs, self-tests, hand-off   2:18     10.1
    -- second pass, at da3b0c5 --
    signoff/bfp_lane                                            2:34     13.7
    build/bfp_top/stamps/wire_eco                               2:34     25.5
    build/bfp_top/stamps/final                                  2:59      6.9
    signoff/bfp_top                                             3:06     23.1
    phase/3 checks on the sign-off runs, self-tests, hand-off   3:30      9.7

A build of da3b0c5 from a clean checkout was not run; by the stage times above it would take
about 2 h 33 min (the first pass with the second pass's wire ECO and later steps).

Results
-------

* Lane: ``SIGNOFF PASS bfp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record``, in both passes, with release 1.3's figures: setup +22.9 ps (SS,
  ``u_grant.bank_request[54]`` into ``u_grant.bank_request[127]``), hold +9.6 ps (FF, input port
  ``scan_in[3]`` into ``cfg_data_q[21]``), 30.40 mW, IR 0.561% VDD and 0.543% VSS, clock slew
  35.0 ps at TT, port skew 30.3 ps, 23,129 cells after synthesis, 28,941 placed. Mutants 26 of 30
  and 16 of 20; coverage 348 of 348 lines and 107 of 107 branches. The lane's RTL did not change.
* Top (second pass): ``SIGNOFF PASS bfp_top: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, faults, record``. Setup +13.7 ps (SS, ``row_valid`` into
  ``u_west_io.u_beat_gate.u_icg/ENA``), hold +6.2 ps (FF, ``u_west_io.beat_data[238]`` into
  ``u_distributor.g_entry[1].data[238]``), 146.84 mW (each lane at its own 30.40 mW; own share
  25.25 mW), IR 0.811% VDD and 1.057% VSS, clock slew 38.3 ps at TT, worst signal slew 278.7 ps at
  SS and 276.9 ps at FF, 20,342 cells after synthesis, 104,819 over both levels. The ``rtl`` group
  proves all 4,996 registers' next states, 4,951 clocks and resets, 551 outputs and 1,062 macro
  inputs. Mutants 29 of 30 and 18 of 20 (the survivors of release 1.3); coverage 801 of 801 lines
  and 272 of 272 branches. Crossings 5 of 5 items: the lock into 17 registers under the ``other``
  entry (the release stretch, the core reset register, the four lane resets, and the west port's
  ``core_rst_n_out``, ``row_ready``, ``verdict_credit`` and four verdict queue flags) and into the
  first stages under the ``synchroniser`` entry, with the resets.
* Bench and gate-level simulation (top sign-off run): 17 of 17 and 24 of 24. Every rise of
  ``core_rst_n_out`` was checked against the PLL lock: 78 in the twelve runs, 53 of them in
  ``resets``, 5 in ``pll`` and 5 in ``resets_alone``, the earliest 20 core cycles after lock, none
  with the lock low.
* Own checks of the second pass, all passed: flat timing (setup +13.9 ps at SS ``func``, the
  top's worst path above; hold +6.2 ps at FF in ``func`` and ``scan``, the same path, +18.7 ps at
  SS; lane copies at least 91.7 ps of setup and 17.9 ps of hold at their pins; west input ports
  hold +19.7 and +14.3 ps at FF; ``core_clk_out`` -5.9 ps at SS and 12.8 ps at FF from the top
  registers' mean), scan (lane 4 chains, 4,529 flops; top 22 chains, 23,066 flops, every
  functional flop on a chain, the 12 and 58 spare flops apart), four-state reset (``rst_n`` at
  3.556 ns, both synthesized netlists), core reset window (80 cases, and its self-test failing as
  it must), SLVT (lane 10.7% of cells and 8.1% of area, top 8.3% and 6.5%), the selectivity loop
  (13 cycles at worst), the lane floorplan, the top floorplan (die 290.790 x 378.810 um, aspect
  1.3027; lane port registers at most 25.4, 23.3, 20.5 and 21.8 um from their lane pins, NW, NE,
  SW, SE), PLL keep-out (5.028 um), PLL IR (0.134% VDD, 0.381% VSS), PLL interface (control pins
  at least 3,420.5 ps of setup and 3,899.2 ps of hold; the ``pll_*`` ports hold by 12.8 ps at FF,
  ``pll_bandwidth[0]``; the lock reaches the first stage of one ``bfp_sync`` in each domain, each
  driving only its second stage, and one AND3 input, through which it reaches the 17 registers
  above and nothing else) and IR sum (VDD 1.371%, VSS 1.600% of 2.5%).
* Hold buffers at the top: 2,791 by instance name in the final netlist (release 1.3: 2,823 by
  the same count). ``make report-clock-groups`` was not run on this build.
* Spare lists of the hand-off: the lane's 2,551 control registers have a whole cluster within
  25.1 um at most (30 allowed), the top's 2,484 within 35.8 um
  (``u_distributor.g_entry[0].data[234]``, 45 allowed).
* ``make handoff`` in the second pass and again at 6e990bf: 29 files, manifest passed, "clean
  tree" at 6e990bf, both levels SIGNED OFF, no reference register chosen otherwise than sign-off.
  The read-back of the hand-off SDCs in mode ``func`` at SS gives sign-off's slacks to the digit at
  both levels (lane setup 22.93 ps, hold 29.62 ps; top 13.67 and 32.35 ps). ``make
  handoff-image`` then drew ``runs/release_1_4.png`` from the merged GDS.

``signoff run --release``
-------------------------

After the second pass had ended and 6e990bf was committed, the lock was put beside the checkout
and both levels were run with ``--release`` on the build, each with its own ``--out``, beside
the second ``make handoff``:

* ``signoff run signoff/bfp_lane.toml --release -j 4 --out build/signoff/bfp_lane_release``:
  ``SIGNOFF PASS bfp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``;
  ``lock`` 3 of 3 items and ``record`` 15 of 15 passed, report marked release.
* ``signoff run signoff/bfp_top.toml --release -j 8 --out build/signoff/bfp_top_release``:
  ``SIGNOFF PASS bfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``; ``lock``
  3 of 3 and ``record`` 16 of 16 passed, report marked release; its ``drc`` group took 1,924 s.

Both started at 08:01; the lane's ended at 08:20 and the top's at 08:33. The lock was taken
away again afterwards.

What stays open
---------------

* The build is two passes in one build folder, not one pass from a clean checkout of the
  release commit; the stages that the second pass did not run had the same input content as at
  da3b0c5.
* The full-scan reset rests on two requirements on the PLL: its clock runs at least eight core
  cycles after its lock falls, and its lock stays low for at least three core cycles once it
  falls. The behavioral model meets both, the analog PLL must. The three-cycle figure comes from
  reasoning, not from a simulation with delays.
* The top's setup slack moved from +5.8 to +13.7 ps and its worst path from the distributor to a
  lane port onto the ``row_valid`` input; the placements were not compared.
* The lane's control mutants stay at 16 of 20, as in releases 1.2 and 1.3.
* Not run on this build: ``make report-clock-groups``, ``make report-lane-clock-groups``,
  ``make report-power`` and our own session for the worst hold into an SRAM.
