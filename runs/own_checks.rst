Own checks: scan shift, four-state reset and SLVT share
=======================================================

Three of the checks that ``signoff`` does not make are scripts of our own, run by
``mk/checks.mk``. Each fails when it cannot run (a missing netlist or tool, an unparsed
statement, a crash or a time-out), and each has a self-test that plants a fault in a copy of
its input and expects the check to fail (``make check-self-tests``). The make targets read the
final netlists by default, and the runs below were made on the netlists that exist now, which
are given on the command line. Their Verilog was written from the placed databases with
``write_verilog`` into ``build/checks/netlists``, and each run's log is under ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Default input
   * - ``check-scan-lane``
     - ``scripts/scan_shift.py --level lane``
     - ``build/bfp_lane/results/asap7/bfp_lane/base/6_final.v``
   * - ``check-scan-top``
     - ``scripts/scan_shift.py --level top --lane-netlist``
     - the top's and the lane's ``6_final.v``
   * - ``check-reset``
     - ``scripts/reset_x.py --netlist --lane-netlist``
     - both levels' ``1_2_yosys.v``
   * - ``check-vt-lane``, ``check-vt-top``
     - ``scripts/vt_share.py``
     - each level's ``6_final.v``
   * - ``check-self-tests``
     - all three with ``--self-test``
     - as above

Scan shift
----------

The script traces every chain in the netlist, from ``scan_out[n]`` back to ``scan_in[n]``. It
counts the scan flops (``SDFH*`` and ``SDFL*``, entered by ``SI``) and the inversions on the
way. Every flop inverts, because ASAP7's scan flops have only ``QN``, and an inverter on the
path adds one more. Buffers and delay cells pass. Any other cell on a chain, a net with no
driver or several, or a chain that reaches another chain's input fails the chain. When every
chain of the level is run, each scan flop of the netlist must be on one of them, and a flop
without scan fails the check too. At the top, a chain that meets a lane's ``scan_out`` pin
continues inside the lane netlist and comes out at the same lane's ``scan_in`` pin, so chains
0 to 15 are counted through the lanes.

Icarus then shifts the netlist for the longest chain plus 64 cycles at 10 ns, with
``scan_mode`` and ``scan_en`` at 1, every functional input and reset at 0, and every clock
input (``clk`` in the lane, ``scan_clk``, ``ref_clk`` and ``fab_clk`` at the top) driven by
the one shift clock. At the top the core clock reaches its flops through the PLL model's
bypass, as in mode ``scan``. Every chain gets its own pattern: a 14-bit header that carries the
chain number, then 0011 repeated. Inputs change after the falling edge and outputs are sampled
before the rising edge, so a chain of falling-edge flops followed by rising-edge flops (chain
21) shifts exactly one bit a cycle like the others. Note that a tester that changes
``scan_in[21]`` before the falling edge, as the scan SDC's 3000 ps input delay allows, sees
that chain one cycle shorter than its flop count, because its first flops capture on the
falling edge of the same cycle. The measured length is the delay at which
``scan_out`` repeats the pattern, inverted or not, in every cycle from its first bit on. A
chain passes when that delay equals the flop count from the netlist and the measured inversion
equals the counted one.

The cell models are run-time copies of the kit's RVT models under ``build/checks``, renamed
for the LVT and SLVT cells. We give their flop outputs 100 ps, because in a zero-delay
simulation a flop behind a deeper clock branch would otherwise take its neighbour's new value
on the same edge. The SRAM model's copy loses its specify block, which Icarus cannot parse,
and the message it prints for every access at an unknown address, which shifting causes on
every cycle.

.. list-table:: Scan shift runs
   :header-rows: 1

   * - Netlist
     - Chains
     - Flops in the netlist
     - Measured
     - Result
     - Log
   * - lane, placed (``3_place.odb`` of the lane rebuild, written with ``write_verilog``)
     - 0 to 3
     - 1133, 1133, 1133, 1130
     - same, inversion as counted
     - pass
     - ``build/checks/scan_lane.log``
   * - top, placed from the current RTL, with the lane netlist above in all four lanes
     - 0 to 21
     - 1133 (1130 for chain 3 of each lane) for 0 to 15, then 962, 962, 962, 961, 1090, 19
     - same, inversion as counted
     - pass
     - ``build/checks/scan_top.log``
   * - the older top placement in ``build/bfp_top``, with the same lane netlist
     - 0 to 21
     - as above, but 944, 944, 944, 943 for chains 16 to 19
     - same, inversion as counted
     - pass
     - ``build/checks/dev_top.log``

::

    chain  netlist  inverts  measured  inverts  result
       19      961        1       961        1  pass
       20     1090        0      1090        0  pass
       21       19        1        19        1  pass
    22 chains simulated for 1197 shift cycles in build/checks/scan/top
    scan flops in the netlist 23072, on the chains 23072
    SCAN PASS: 22 chains

The lane run takes about two minutes and the top with four lane netlists 12 to 15. The
top can also run with ``--lane-stand-in``, which puts a wire from each lane chain's input to
its output, when the lane netlist is not at hand. On the older top placement that run passed
as well, in two minutes, with chains 0 to 15 of length 0 (``build/checks/dev_stand_in.log``).

Four-state reset
----------------

Icarus cannot read the RTL. ``rtl/bfp_h3_pkg.sv`` declares the H3 matrix as an unpacked array
parameter, and Icarus 13 stops there (``sorry: unpacked array parameters are not supported
yet``). A packed array parameter gets the same answer, so the script runs on the synthesized
netlists of both levels (``1_2_yosys.v``), with the same cell model copies, the PLL model
``views/bfp_pll_model.sv`` and the SRAM model with its write corrected as in ``tests/loop``.
The RTL's concurrent assertions are left to the Verilator testbench. Without ``--netlist`` the
script tries the RTL and fails with the line above.

Every flop, latch and SRAM word starts unknown, and every input is driven from time 0. The run
asserts all three resets at time 0 (``rst_n`` 3.556 ns, ``ref_rst_n`` 24 ns and
``fab_rst_n`` 3 ns, their minimums), waits for the PLL model to lock and for
``core_rst_n_out`` to rise, and then asserts ``rst_n``, ``fab_rst_n`` and ``ref_rst_n`` alone
and finally all three together, each at the length above. After each release it sends four
one-row beats and waits for their four verdict beats. From the end of the first release to the
end of the run, the judged outputs are sampled every 250 ps and must never be unknown or
floating. The run also fails if the outputs start known, if ``core_rst_n_out`` does not fall
three times and ``pll_locked`` twice, or if a verdict is missing.

.. list-table:: Outputs of ``bfp_top``
   :header-rows: 1

   * - Output
     - Judged
     - Reason
   * - ``row_ready``, ``verdict_valid``
     - yes
     - stream handshakes
   * - ``core_rst_n_out``, ``core_clk_out``
     - yes
     - forwarded reset and clock of the decoders and the writer
   * - ``pll_locked``
     - yes
     - lock status
   * - ``bus_out_sideband``
     - yes
     - the bus's control bits, cleared by the fabric reset
   * - ``verdict_data``
     - while ``verdict_valid`` is 1
     - keep bits, qualified by the valid
   * - ``bus_out_data``
     - no
     - bus data, which has no reset by design
   * - ``scan_out``
     - no
     - test outputs, defined only in mode ``scan``

The run on the synthesized netlists of the lane rebuild and of ``build/bfp_top`` passed in
about a minute (``build/checks/reset.log``), and so did a run with the top's netlist
synthesized from the current RTL (``build/checks/reset_topfix.log``):

::

    RELEASED power-up at 197000 ps
    RELEASED rst_n at 284000 ps
    RELEASED fab_rst_n at 362000 ps
    RELEASED ref_rst_n at 629000 ps
    RELEASED together at 893000 ps
    TRAFFIC together 20 of 20 verdicts
    FALLS 3 2
    RESET PASS: no control output unknown after reset, on the netlist

At release 1.3 (``make signoff`` at 9ef80fe, ``runs/release_1_3.rst``) the run pulses ``rst_n``
for 3.556 ns, four core cycles, and passes on both synthesized netlists of that build, with the
core's lock synchronizer cleared by the PLL model's lock (``build/checks/reset.log``). At release
1.4 (``runs/release_1_4.rst``) it passes the same way on both synthesized netlists, with the
lock synchronizer a plain ``bfp_sync`` from an unknown start and the release gated by the
model's low lock.

SLVT share
----------

The script counts the standard cells of a flat netlist by the suffix of their names
(``_ASAP7_75t_SL``, ``_L``, ``_R``) and sums their areas from the kit's LEF sizes. Tap, fill
and decap cells are not counted, because they carry no logic and the flow adds them by area,
and macros (``fakeram_256x64``, ``bfp_lane``, ``bfp_pll``) are not standard cells. A cell
that is neither fails the check. The limit is 35% of the cells, and we hold the area share to
it as well.

.. list-table:: SLVT share of the placed netlists
   :header-rows: 1

   * - Level
     - Standard cells
     - SLVT cells
     - SLVT area
     - Not counted
     - Result
   * - lane
     - 22,291
     - 2,701 (12.1%)
     - 295.7 of 3,413.4 um2 (8.7%)
     - 2,804 tap, fill and decap cells, 8 SRAMs
     - pass
   * - top
     - 23,365
     - 1,749 (7.5%)
     - 196.1 of 3,497.5 um2 (5.6%)
     - 8,094 tap, fill and decap cells, 4 lanes, the PLL
     - pass

The lane netlist is the lane rebuild's placement and the top netlist is a placement of the
top from the current RTL. The logs are ``build/checks/vt_lane.log`` and
``build/checks/vt_top.log``. The older top placement in ``build/bfp_top`` gave 7.1% of the
cells and 5.4% of the area.

These are placed netlists. The clock tree and later repair add cells, so the final netlists
must be checked again.

Self-tests
----------

``make check-self-tests`` ran all four with the lane placement and both synthesized netlists
above on its command line, and passed (``build/checks/self_tests.log``).

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Result
     - Log
   * - scan shift
     - the middle flop of lane chain 0 has ``SE`` tied to 0
     - chain 0 measured no length, FAIL as expected
     - ``build/checks/scan_self_test.log``
   * - scan shift
     - chain 0 is stitched around that flop, which is then on no chain
     - 4,528 of 4,529 scan flops on the chains, FAIL as expected
     - ``build/checks/scan_self_test.log``
   * - reset
     - the ``row_ready`` register takes its own output as its next state, so no reset reaches it
     - ``row_ready`` unknown from the first release on, ``verdict_valid`` 11 ns later, and no verdicts, FAIL as expected
     - ``build/checks/reset_self_test.log``
   * - SLVT share
     - every RVT cell of the lane netlist turned SLVT
     - 71.0% of the cells, FAIL as expected
     - ``build/checks/vt_self_test.log``

Not covered
-----------

* None of the three has run on a final netlist yet, because neither level is routed.
* The scan run is zero-delay. It proves the stitching, the scan enables and the clock gates'
  test enables in shift, but not shift timing, which sign-off times in mode ``scan``. Capture
  is not simulated.
* The reset run simulates the synthesized netlists, not the RTL, so the RTL's own four-state
  behaviour is not checked. Gate models are more pessimistic about unknowns than RTL, so a
  pass here is the stronger result for the outputs, but a fault that synthesis removes is not
  seen. Resets in each cycle of a transfer between clocks and from random start states are
  left to the testbench.

Top floorplan
-------------

``scripts/check_top_floorplan.py`` holds the top's database and its flow settings
(``flow/bfp_top/config.mk``) to the floorplan of the plan. It reads the database with odb and
prints every figure it measures, a PASS or FAIL line for each rule and a MISS line for each
fault. It fails on any miss, and also when the database or the settings cannot be read. Its
default input is the final database, so ``make check-top-floorplan`` fails until the top is
routed, and an earlier stage is given with ``TOP_FLOORPLAN_ODB``. The logs are under
``build/checks/top_floorplan``.

.. list-table::
   :header-rows: 1

   * - Rule
     - What is held
   * - flow settings
     - ``MAX_ROUTING_LAYER`` is M7, ``MID_CHANNEL`` at most 12 um, ``PLL_HALO`` at least 5 um
   * - die outline
     - aspect 1.3 to 1.4, and width and height within 1 um of the plan's outline (290.898 x 378.810 um)
   * - lanes
     - ``u_lane_nw`` and ``u_lane_sw`` at R0, ``u_lane_ne`` and ``u_lane_se`` at MY, fixed, in two columns and two rows, on the 0.192 um pin-track step, every lane signal pin on the edge that faces the spine
   * - channels, strip, spine
     - Both mid channels are at most 12 um, within one lane step of ``MID_CHANNEL`` and free of macros. The west strip is ``WEST_STRIP`` to one site more, and the spine within 1 um of the plan's 82.080 um.
   * - PLL place and halo
     - ``u_pll`` is 30 x 24 um at R0, fixed, centred on the spine within 0.5 um, no further north than the southern lanes, its halo inside the spine, and no row or cell in the halo
   * - PLL routing blockage
     - the top's own blockage on each of M1 to M7, and no part of the body open on those layers, counting the PLL's LEF obstructions too, except within 0.25 um of its pins
   * - pin edges and layers
     - every port of the interface's port table on its edge (row, verdict and forwarded clock and reset west, fabric bus in north, bus out, PLL, reset and test south), west pins on M4 or M6, north and south pins on M5 or M7 and within the spine, none in the PLL halo, the west span centred on the west mid channel within 5 um, and ``ref_clk`` the south pin nearest the PLL on its side
   * - routing layers
     - On a routed database, no signal wire is above M7 or over the PLL body except into its own pins, and every signal net is routed. On a globally routed one, no guide is above M7. Both supply nets have straps on M8 and M9 and on M8 over the PLL, no signal has special wiring there, and there are supply pins on M9.
   * - macros on the grid
     - every macro on the manufacturing grid and inside the die, and every lane and PLL signal pin on the top's routing tracks
   * - top utilization
     - the standard cells (taps and buffers in, fill and decaps out) over the row area, at most ``PLACE_DENSITY``

Each lane's own utilization and floorplan are held by the lane's check, so here the lanes are
only measured as placed blocks.

The check ran on the trial top's placement database in ``build/trial_top`` and on the older top
placement in ``build/bfp_top``, both with the committed ``config.mk``. Both passed with the
same outline. The standard cells differ because the trial is built from the current RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/trial_top``, ``3_place.odb``
     - ``build/bfp_top``, ``3_place.odb``
   * - die
     - 290.898 x 378.810 um, 110,195 um², aspect 1.3022
     - same
   * - lanes
     - 100.386 x 169.290 um, west at x = 8.046, east at x = 190.512, south at y = 14.208, north at y = 195.456
     - same
   * - mid channels, west strip, spine
     - 11.958, 8.046 and 82.080 um
     - same
   * - PLL
     - at (134.460, 14.208), 0.012 um west of the spine centre, no row or cell in its halo
     - same
   * - top blockage over the PLL
     - 100% of the body on M1 to M4 and M6, 98.2% on M5 and 81.1% on M7, the rest covered by the PLL's own obstructions
     - same
   * - pins
     - 296 west (M4 158, M6 138), 546 north (M5 267, M7 279), 602 south (M5 299, M7 303)
     - same
   * - west span centre from the west channel
     - 0.235 um
     - same
   * - ``ref_clk`` from the PLL body
     - 1.068 um
     - same
   * - macro pins off the tracks
     - 0 of 1,152
     - same
   * - standard cells
     - 31,455, 3,730.0 um²
     - 31,257, 3,704.9 um²
   * - utilization of the rows (39,038.8 um²)
     - 9.55%
     - 9.49%
   * - result
     - pass (``build/checks/top_floorplan/trial_place/check.log``)
     - pass (``build/checks/top_floorplan/dev_bfp_top.log``)

``make check-top-floorplan-self-test`` plants thirteen faults, one at a time, in temporary copies
of the settings and of the database, and expects each to fail with its own miss: routing layer
M8, a 14 um mid channel, a 3 um PLL halo, ``u_lane_ne`` turned to R0, the PLL moved 40 um
north, a cell in the PLL halo, the top's M3 blockage removed, the PLL's M6 obstruction and the
top's M6 blockage both removed, ``row_data[0]`` moved to the north edge, ``u_lane_sw`` moved
0.024 um off its step, a signal wire on M8, a signal wire across the PLL on M4, and a missing
database. On both placements above every one failed as expected
(``build/checks/top_floorplan/trial_place/self_test.log`` and
``build/checks/top_floorplan/dev/self_test.log``).

Not covered
~~~~~~~~~~~

* No top database is routed yet, so the wire rules have run only on the planted wires of the
  self-test, and the guide rule has not run on a top database at all.
* The supply pins are on M1, M2, M6 and M8 as well as on M9 (1,542, 1,542, 153, 72 and 28
  shapes for both nets together). The plan names only the M9 straps, and the check holds only
  that M9 pins exist.
* The die and spine are held to the outline that the plan records. A deliberate change of the
  outline must change the plan and the two constants in the script together.
