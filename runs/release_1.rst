Release build 1, make signoff from a clean checkout of 05ebaa3
==============================================================

The release build of version 1.0 is ``make signoff`` from a clean checkout with an empty build
folder, then ``signoff run --release`` at both levels.

Set-up
------

- Checkout: a new worktree of 05ebaa3 with no local change. 05ebaa3 is 64afffe with the top's
  electrical row taken off ``signoff/pending``: sign-off fails a pending row under which nothing
  fails, and build 4's electrical items all came from the slew ECO's hold cells, which 3d17867
  removes. No stage of the flow reads ``signoff/pending``.
- Build folder: a new, empty folder, linked as ``build``.
- The lock sits beside the checkout, so both sign-off runs compared it (``lock`` passes).
- ``make signoff`` started at 21:47 UTC on 24 December 2026, the threads as the flow pins them
  (8 for each level's stages, ``-j 8`` for each sign-off run). Until 01:30 the machine also ran
  build 5 (``runs/bfp_top_build_5.rst``) at 6 threads, so the stage times below are under load.

The lane
--------

Start times of the stages, from their stamps (each stamp keeps the time its stage began):

=====================  ===========  =================================================
stage                  started at   note
=====================  ===========  =================================================
synthesis              21:46        from the RTL with the corrected ``scan_mode`` comment
floorplan              21:49
placement              21:52
clock tree             22:00
global route           22:09
detailed route         22:23        1 h 26 min elapsed at 8 threads, under load
final                  23:50
GDS, views             23:57
lane sign-off run 9    after 23:57  SIGNOFF PASS, report written 00:21
``--release``          00:24        SIGNOFF PASS, report written 00:58
=====================  ===========  =================================================

Lane sign-off run 9 (``signoff run signoff/bfp_lane.toml -j 8``, called by ``make signoff``)::

    figures: bench_rows_per_cycle=2 synth_cells=22958 die_area_um2=17103 core_area_um2=16994
      cell_area_um2=4011.5 wire_length_um=1.6968e+05 power_mw=51.78 period_ns=0.8888
      setup_slack_ns=0.015511 hold_slack_ns=0.004716 timed_endpoints=19486 exceptions=4
    SIGNOFF PASS bfp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/bfp_lane.toml --release -j 4 --out build/signoff/bfp_lane_release``
gave the same figures and ``SIGNOFF PASS bfp_lane: 29 passed``; its ``report.json`` carries
``"release": true``.

The lane's final netlist, LEF and SS Liberty are the same bytes as build 4's lane (f082e22,
built from the RTL before the comment fix). Its SPEF differs only in the date line; its GDS
differs in 1,230 bytes, which were not traced further (GDS structure records carry dates).

The top
-------

Synthesis, floorplan and placement ran beside the lane (started 22:02, 22:04 and 22:07), the
clock tree and global route after the lane's views (started 00:00 and 00:09). The detailed
route started at 00:31 and the slew ECO at 01:54, the final stage at 02:59 and the GDS at 03:12.

The release build's ``5_route.odb`` is the same bytes as build 4's (and so as build 5's input),
and its slew ECO came out as build 5's: the same 40 pins over 280 ps, 30 buffers on 28 nets
(29 ``BUFx2_ASAP7_75t_L``, one ``BUFx16f_ASAP7_75t_R``), the same violation count at each of
the router's 48 iterations, ``wire eco: done in 3872 s`` (detailed route 56 min 54 s at 8
threads), and a ``6_1_fill.odb`` with the same bytes as build 5's. Build 5's figures
(``runs/bfp_top_build_5.rst``) therefore describe this layout up to the final stage; they are
not the release build's sign-off, which has not run.

The final stage's ECO read the same as build 5's (setup +11.50 ps at SS, hold +6.56 ps at FF,
nothing to swap), and the release build's ``6_final.odb`` and ``6_final.v`` are the same bytes
as build 5's, so top sign-off run 6 and the own checks of ``runs/bfp_top_build_5.rst`` read
this database. The release build's own top sign-off run began at 03:14 with the layout checks
beside it, and the session's stop ended both before they finished.

Not run yet: the top's sign-off run and its ``--release`` run, the own checks on the release
build, the readers of the sign-off runs (PLL IR, PLL interface, IR sum) and ``make handoff``.
