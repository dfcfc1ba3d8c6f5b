Release 1.1, first build: make signoff from a clean checkout
============================================================

The first build for release 1.1 ran ``make signoff SIGNOFF_ARGS=--record`` in one pass, from a
clone of 66d4bc3 with an empty build folder and no lock beside it, on the 15-core machine. It
ended in 2 h 39 min with the lane signed off and three failures: the top's sign-off (one pin's
slew), flat timing (a fault of the check itself) and the hand-off's manifest (a bound of the check
that the build's reference registers broke). Release 1.1 is therefore not built yet; this record
gives what the build read, the causes and the changes made since (9fa4922, 1548b2d, 0760611 and
9403bd9).

Set-up
------

* Checkout: ``git clone`` of 66d4bc3 (the flow of f6255d4, ``runs/bfp_top_trees_2.rst``, and
  ``SIGNOFF_ARGS`` in ``mk/signoff.mk``), build folder new and empty, no ``../shared``.
* Started 20:08:57 on 25 December. For its first 36 minutes a trial build of f6255d4 (the lane
  reused from an earlier build of the same lane files) ran beside it at nice 10, up to the end of
  its top global route; it was then stopped. After that the build ran alone.
* ``SIGNOFF_ARGS=--record``: both sign-off runs wrote their figures to ``runs/signoff.csv``
  instead of comparing them (``record`` not applicable).

Stage times
-----------

From ``build/build_times.tsv``, as ``scripts/build_times.py`` printed it at the end of
``make signoff`` (minutes; start in h:mm from the first stage)::

    build/bfp_lane/stamps/synth                     0:00      0.9
    build/bfp_lane/stamps/floorplan                 0:00      1.4
    build/bfp_lane/stamps/place                     0:02      4.3
    build/bfp_top/stamps/lane_views                 0:06      0.5
    build/bfp_lane/stamps/cts                       0:06      4.7
    build/bfp_top/stamps/synth                      0:07      1.0
    build/bfp_top/stamps/floorplan                  0:08      1.4
    build/bfp_top/stamps/place                      0:09     10.7
    build/bfp_lane/stamps/grt                       0:11      5.6
    build/bfp_lane/stamps/route                     0:16     29.1
    build/bfp_lane/stamps/final                     0:46      3.8
    build/bfp_lane/stamps/views                     0:49      1.2
    signoff/bfp_lane                                0:51     10.0
    build/bfp_top/stamps/cts                        0:51      5.1
    build/bfp_top/stamps/grt                        0:56     11.8
    build/bfp_top/stamps/route                      1:08     25.0
    build/bfp_top/stamps/wire_eco                   1:33     34.8
    build/bfp_top/stamps/final                      2:07      5.8
    build/bfp_top/stamps/gds                        2:13      0.2
    phase/1 lane sign-off, both levels to GDS       0:00    134.0
    signoff/bfp_top                                 2:14     19.2
    phase/2 top sign-off, layout checks             2:14     19.3
    phase/3 checks on the sign-off runs, hand-off   2:33      5.9
    build: 2:39 (h:mm) from the first step's start to the last step's end

Release 1.0's build took 6 h 18 min. The top's wire ECO is the longest step (34.8 min, three
detailed routes: the first two stopped on a pin without an access point, DRT-1231, at
``u_west_io.beat_data[243]`` and ``u_rob.done[67]``, and their nets were routed again), then the
lane's detailed route (29.1 min at 14 threads) and the top's (25.0 min). The top's sign-off took
19.2 min at ``-j 12``, its ``drc`` group 1,150 s.

Results
-------

* Lane: ``SIGNOFF PASS bfp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record``. Setup +27.6 ps, hold +1.5 ps (FF, input port ``scan_in[0]``),
  51.80 mW, IR 0.693%. Its final netlist is byte for byte the one of the lane build of
  ``runs/rtl_proof_points.rst``.
* Top: ``SIGNOFF FAIL bfp_top (not signed off): 27 passed; failed: electrical``. The one miss is
  ``slew/func/SS`` and ``slew/scan/SS``: ``place12462/A`` at 331.6 ps against 320. Every other
  group passed, among them ``slack`` (setup +21.8 ps at SS, hold +6.2 ps at FF in both modes),
  ``clocks``, ``rtl`` (6 of 16,535 points on random runs, as before), ``drc``, ``lvs``, ``ir``
  (1.164%), ``power`` (235.86 mW, of which sign-off's clock power 4.73 mW, each lane at its own
  51.80 mW) and ``mutants``.
* Own checks: loop, scan (lane and top), reset, SLVT (lane 9.75% of cells, top 5.60%), both
  floorplans with the lane port registers, PLL keep-out (nearest cell 5.040 um), PLL IR
  (0.269% VDD, 0.762% VSS), PLL interface and IR sum (VDD 1.786%, VSS 1.757% of 2.5%) passed.
  Flat timing failed (below); its other three sessions read setup +21.8 ps (SS ``func``) and hold
  +22.6 ps (SS ``func``), +22.6 ps (SS ``scan``) and +6.2 ps (FF ``scan``,
  ``u_west_io.beat_data[217]`` into ``u_distributor.g_entry[2]``); the west input ports are no
  longer the worst hold.
* ``make handoff`` failed in its manifest (below).

Causes and changes
------------------

* Slew at ``place12462/A``: the wire ECO's own routing. The ECO's extraction before its edits had
  no pin of that net over its 280 ps bound (38 pins were, all buffered); its detailed route then
  routed again 2,304 nets on or beside the 36 new or resized cells and every scan enable net, and
  the net from ``place12463`` (153 um of repeater chain) came out slower. The final ECO found the
  pin over 320 ps on its own extraction, swapped the driver to SLVT, and left it over, since the
  wire dominates. Change (9fa4922, 9403bd9, 8e77a20): the wire ECO runs in rounds; each later round
  extracts the routed result again, repairs what is over 300 ps (280 ps in round 1) and routes
  again only if its repair changed a cell; the fourth round warns if it still changes cells, and
  sign-off's ``electrical`` group judges the result (see "Checks of the changes"). The
  lanes' ``scan_mode`` inputs (about 330 to 480 ps) stay over the bound in every round: the
  constraints hold them constant in both modes, ``repair_design`` leaves such nets alone and
  sign-off does not judge their slew.
* Flat timing: its reference session stops if the register that the top's constraints chose
  lies inside a lane, and it tested that with the prefix ``u_lane_*``, which also takes the top's
  own lane port registers. At FF ``func`` the constraints chose
  ``u_lane_port_se.lane_cfg_data[54]``, a top register. Change (1548b2d): the test is for a pin
  under ``u_lane_nw/``, ``u_lane_ne/``, ``u_lane_sw/`` or ``u_lane_se/``; tried in ``tclsh`` on that
  pin (not taken), a lane copy's register (taken) and a top register (not taken).
* Manifest: the hand-off's lane SDC in mode ``func`` at SS, read back alone, gave hold 25.77 ps;
  the lane's sign-off run 24.85 ps, against a bound of 0.5 ps. The hand-off session and sign-off's
  chose different registers near the mean as the budgets' reference
  (``g_bank[4].u_bank.read_bits[2]`` against ``g_context[11].u_context.hash0[22]``), and the
  worst hold is an input port path, which moves with that choice. Writing the hand-off views from
  sign-off's own extraction instead of the flow's was tried on this build and gave the same
  25.77 ps and the same register, so the parasitics are not the cause. Change: the read-back
  also reads the arrival at the registers of sign-off's effective SDC of the same mode and corner,
  and the bound grows by the difference between the two registers' early arrivals (for hold) or
  late ones (for setup) (0760611). Tried on this build's hand-off: the two lane registers read
  243.48 and 244.40 ps early, the bound became 1.42 ps, the manifest passed with its 27 files
  and lists the two registers; with the lane's read-back hold planted at 27.77 ps it failed.
  Reading the SPEF a second time after the SDC in the read-back was tried first and changed
  nothing (25.77 ps).

Checks of the changes
---------------------

* Flat timing with the corrected reference test, on this build's final databases (run in a copy
  of the build folder at 0760611, whose final databases were still this build's): ``FLAT TIMING
  PASS``. Setup +21.8 ps (SS ``func``), hold +22.6 ps (SS ``func`` and ``scan``), +6.2 ps (FF
  ``func`` and ``scan``, ``u_west_io.beat_data[217]`` into ``u_distributor.g_entry[2]``);
  ``core_clk_out`` -4.5 ps at SS and -0.9 ps at FF from the top registers' mean; the lane copies
  keep at least 54.5 ps of setup (MY) and 22.2 ps of hold (R0) at their pins.
* Hand-off manifest with the new bound, on this build: passed, 27 files (above).
* Wire ECO rounds, in the same copy from the routed database: round 1 did as in this build (38
  pins over 280 ps, 36 cells, three detailed routes); round 2 found 8 pins over, among them
  ``place12462/A`` at 342.0 ps and the four lanes' ``scan_mode`` inputs, put in 4 cells and routed
  525 nets again (two detailed routes, the first stopped on DRT-1231 at an SE pin), 881 s. That
  session then stopped with a Tcl error after its last command, because the script file was
  replaced while the session was still reading it (the session reads the file as it goes); the
  stage failed, and ``make signoff`` began the wire ECO again from round 1 with the script of
  9403bd9 (every round at 280 ps). Rounds 1 and 2 did as before (2,116 s and about 16 min);
  round 3 found ``place12402/A`` at 286.9 ps after round 2's routing and put in one cell; round 4
  found only the four lanes' ``scan_mode`` pins (330 to 480 ps, held constant) and left the
  database as it stood. The stage took 66 min in all. The final ECO then found no pin over the
  slew limit (setup +21.54 ps, hold +6.26 ps at FF), and the top's sign-off run on that database
  gave ``PASS electrical 13 of 13 items passed`` and ended
  ``SIGNOFF PASS bfp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults,
  record`` (setup +21.5 ps, hold +6.3 ps, 235.85 mW; ``drc`` 1,174 s). This copy is not a
  release build: it reused the first build's folder from the routed database on. Its
  ``make handoff`` then passed the manifest (27 files, both levels SIGNED OFF), and the PLL IR,
  PLL interface and IR sum checks passed on it; its layout checks (flat timing among them) had run
  on the first build's final databases while the wire ECO ran again, and its ``make signoff``
  ended with status 1 for the failed first wire ECO attempt. From this, 8e77a20 repairs only pins over 300 ps after round 1 and lets the
  last round warn instead of stopping the stage.

