Top sign-off run 1
==================

The first full sign-off run of ``bfp_top``, both modes, on top run 5 (``runs/bfp_top_route_2.rst``)
and the lane of ``runs/bfp_lane_signoff_2.rst``: ``signoff run signoff/bfp_top.toml --record -j 8``
at commit 8d7c070, with the configuration as it stood then.

Result
------

::

    PASS  lock, size, design, equiv, parasitics, corners, placement, grid, bench, coverage,
          macros, power, clocks, constrained, exceptions, sdc, lvs, routing, ir, rtl, mutants
    FAIL  structure    5 of 6 items passed, 77 s
            fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": row_data[264], row_data[265], row_data[266], row_data[267], row_data[268] and 19 more
    FAIL  electrical   10 of 13 items passed, 184 s
            fail slew/func/SS: 11 pins over; worst u_west_io.beat_data[261]$_DFF_P_/SI 0.4186 ns (at most 0.32), _19081_/A2 0.4063 ns (at most 0.32)
            fail slew/scan/SS: 11 pins over; worst u_west_io.beat_data[261]$_DFF_P_/SI 0.4186 ns (at most 0.32), _19081_/A2 0.4063 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[21]
    FAIL  slack        29 of 30 items passed, 185 s
            fail setup/func/SS: -0.048957 ns (at least 0), u_distributor.read_select[0]$_SDFFE_PP1P_/QN to u_lane_port_ne.lane_row_key1[6]$_DFF_P_/D; 17 of 10936 endpoints miss, by 0.1788 ns in all
            note: timed by the project's Liberty views as given, not flat: bfp_pll, bfp_lane
    FAIL  crossings    4 of 5 items passed, 508 s
            fail other/rst_n: rst_n, ref_rst_n, fab_rst_n, u_pll/lock: matches no crossing that an earlier entry has not taken; ...
            note: mode scan only shifts scan chains, and was not searched
    FAIL  gatesim      0 of 24 items passed, 724 s
            fail synth/test=workload: fails from seed3, ones: %Error: bfp_lane_bank.sv:117: Assertion failed in bfp_top_tb.dut.u_u_lane_sw.g_bank[2].u_bank: 'assert' failed.; ...
    PASS  mutants      2 of 2 items passed, 2270 s
    PASS  drc          3 of 3 items passed, 3514 s
            note: the deck ran on 228 of the die's 1140 windows; --seed draws others
            note: 117107 markers lie in 17 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed, 0 s
            fail bfp_lane: no run of its own has judged this GDS; see 'signoff help levels'
    figures: bench_rows_per_cycle=2 synth_cells=20313 die_area_um2=1.0976e+05 core_area_um2=1.0976e+05 cell_area_um2=4314.3 wire_length_um=4.953e+05 power_mw=29.603 period_ns=8 setup_slack_ns=-0.048957 hold_slack_ns=0.000831 timed_endpoints=23016 exceptions=14 excepted_endpoints=20 max_delays_ns=72.527
    SIGNOFF FAIL bfp_top (not signed off): 23 passed; failed: gatesim, structure, crossings, slack, electrical, levels

What each miss is
-----------------

* ``structure``: ``row_data[287:264]`` are reserved bits that must be 0 and that the design
  ignores (Ditchling-BFP interface, section Row beat format). The configuration now lists them under
  ``[[allow]]`` with that reason.
* ``crossings``: the second entry for the resets and the PLL lock named mode ``scan``, which the
  tool does not search, so it matched nothing. It is removed. A run of
  ``signoff run signoff/bfp_top.toml --only structure,crossings -j 4`` with its own ``--out``, on
  the changed configuration, passed both: ``PASS structure 7 of 7``, ``PASS crossings 4 of 4``.
* ``slack``: the 17 setup misses of the top's final report, into the NE and SE lane port
  registers; diagnosis in ``runs/bfp_top_route_2.rst``. Hold passes at every corner in both modes
  with the lanes as timing views; flat timing finds hold misses inside the NE lane
  (``runs/flat_timing.rst``).
* ``electrical``: 11 slew misses at SS on long nets of the west interface (worst 418.6 ps against
  320 ps), and ``scan_in[21]`` with no port buffer: the flow puts port buffers on the scan outputs
  after stitching, not on the scan inputs, and the other scan inputs reach their chains through
  hold buffers. Neither was mended in this run.
* ``gatesim``: every test of both netlists stops at 16 to 76 ns on an assertion inside a lane's
  RTL (``bfp_lane_bank.sv`` line 117, two read ports loaded at once; ``bfp_lane_grant.sv`` line
  237, a request to a full slot), when the flops start at ones and from some of the random seeds.
  The RTL bench passes, and the lane's own gate-level runs pass (24 of 24). The cause was not
  found. One reading, not checked with a waveform: each lane's assertions are disabled only by
  the lane's reset input, which the top drives from registers that start at their initial
  values, so for the first core cycles a lane can run released from reset with its flops at
  ones or at random.

* ``levels``: the lane's GDS was written again when the lane's final stage ran a second time
  (the ECO's candidate fix, with the same single swap), after lane sign-off run 2 had judged the
  GDS before it. The lane's sign-off was run again on the GDS that the top merges (lane sign-off
  run 3, ``runs/bfp_lane_signoff_2.rst``, SIGNOFF OPEN), and ``--only levels`` then reads OPEN.

Hold at SS and FF in both modes, with the lanes as timing views, passes with +0.8 ps at worst.
Static IR drop 0.97% (6.8 mV) against 1.5%; power on the workload 29.6 mW, of which 6.0 mW is the
macros' stated figures (the lanes' power is only what their views and the locked figures give).
DRC ran on 228 of the die's 1,140 windows. Figures recorded in ``runs/signoff.csv`` by this run:
see the ``bfp_top`` rows.

The project's own checks on this top
------------------------------------

At 8d7c070, logs under ``build/checks``: ``check-scan-top`` SCAN PASS, 22 chains through the four
lane netlists, 23,072 scan flops all on the chains; ``check-vt-top`` VT PASS, 1,936 of 33,180
cells SLVT (5.8%), 4.9% of the area; ``check-pll-ir`` PLL IR PASS, VDD 1.93 mV (0.276%) and VSS
4.59 mV (0.656%) at the PLL's pins, from this run's voltage files; ``check-flat`` missed, see
``runs/flat_timing.rst``.
