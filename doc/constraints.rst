Timing constraints
==================

The constraints live in ``constraints/``, one SDC for each level and mode, with the derates,
drivers, loads and port budget helper shared in ``bfp_common.tcl``. Times are in ps and
loads in fF, as in the ASAP7 Liberty.

=====  =================================  =================================
Level  Mode ``func``                      Mode ``scan``
=====  =================================  =================================
top    ``constraints/bfp_top_func.sdc``   ``constraints/bfp_top_scan.sdc``
lane   ``constraints/bfp_lane_func.sdc``  ``constraints/bfp_lane_scan.sdc``
=====  =================================  =================================

The top's SDCs also source ``bfp_top_forward.tcl`` (the forwarded clock) and
``bfp_top_async.tcl`` (the asynchronous inputs).

Clocks
------

The core, reference and fabric clocks are asynchronous to each other. No clock group or
full false path is set between them, because every path between them is an asynchronous
input into a synchronizer and carries its own bound (see below). Setup uncertainty is 3%
of the period and includes the PLL jitter. Hold uncertainty is 8 ps on every clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, func
     - Period, scan
     - Setup / hold uncertainty, func
   * - ``core_clk``
     - ``u_pll/clk_out`` (top), port ``clk`` (lane)
     - 888.8
     - replaced by ``scan_clk``
     - 26.7 / 8
   * - ``scan_clk``
     - port ``scan_clk``, through the PLL bypass (top), port ``clk`` (lane)
     - not defined
     - 10000
     - 300 / 8 (scan)
   * - ``ref_clk``
     - port ``ref_clk``
     - 8000
     - 10000
     - 240 / 8
   * - ``fab_clk``
     - port ``fab_clk``
     - 1000
     - 10000
     - 30 / 8
   * - ``core_clk_out``
     - generated on port ``core_clk_out`` from ``u_pll/clk_out``, divide by 1
     - as ``core_clk``
     - as ``scan_clk``
     - none of its own

In mode ``scan`` the tester drives all three inputs at 10 ns with 300 ps of setup
uncertainty. The core domain is then clocked by ``scan_clk`` through the PLL's
``byp_clk`` to ``clk_out`` arc, which is selected by ``scan_mode`` = 1.

Modes
-----

=======  =============  ===========  ============  =========================================
Mode     ``scan_mode``  ``scan_en``  ``scan_clk``  What is timed
=======  =============  ===========  ============  =========================================
func     0              0            0             functional paths at full rate
scan     1              1            clock         shift paths at 10 ns through the bypass
=======  =============  ===========  ============  =========================================

All three values are set by ``set_case_analysis``. The PLL Liberty's bypass arc has no
condition, so parking ``scan_clk`` at 0 in mode ``func`` is what takes that arc out of the
core clock's network.

The layout flow reads the ``func`` SDCs too, but there ``scan_en`` is left free: the hold on
``scan_en`` applies only when the SDC is read by sign-off (``SIGNOFF_MODE`` is set). With
``scan_en`` free, the flow sees the shift paths beside the functional ones and repairs their
hold, which sign-off then checks in mode ``scan``. In the flow, paths from the ``scan_en`` pin
itself are bounded by the 10 ns shift period with ``set_max_delay`` and have no hold check, so
they neither steer setup repair at the core period nor count as crossings between the three
asynchronous clocks.

Derates
-------

Cells and nets are derated by 5% early and late (0.95 and 1.05). In the lane,
``fakeram_256x64`` has only a typical view, so the lane's SDCs derate its cell delays by 10%
each way on the Liberty cell ``*/fakeram_256x64``. The top has no SRAM instance of its own.
The PLL and the hardened lane have slow, typical and fast views and take the ordinary 5%.

Port budgets
------------

A budget is the outside delay given to ``set_input_delay`` and ``set_output_delay -max``.
Every minimum is 0. Budgets count from the mean clock arrival at the registers of the clock
(``at_mean_arrival`` from the sign-off package), so they stay right once the clock tree is
built and at every corner. Every input, clocks included, is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

.. list-table:: Top, mode ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Left inside
   * - ``row_valid``, ``row_data``, ``verdict_ready``, ``row_ready``, ``verdict_valid``, ``verdict_data``
     - ``core_clk``
     - 355
     - 507.1
   * - ``core_rst_n_out``
     - ``core_clk``
     - 266.7 (30%)
     - 595.4
   * - ``bus_in_data``, ``bus_in_sideband``, ``bus_out_data``, ``bus_out_sideband``
     - ``fab_clk``
     - 500
     - 470
   * - ``pll_enable``, ``pll_bandwidth``, ``pll_trim``, ``pll_locked``
     - ``ref_clk``
     - 3200 (40%)
     - 4560
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``core_clk``
     - 266.7 (30%)
     - 595.4
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``fab_clk``
     - 300 (30%)
     - 670
   * - ``scan_in[21]``, ``scan_out[21]``
     - ``ref_clk``
     - 2400 (30%)
     - 5360
   * - ``rst_n``, ``ref_rst_n``, ``fab_rst_n``
     - the clock that samples each
     - 30% of that period, and the wire bounded to one period by ``set_max_delay``
     -
   * - ``scan_mode``, ``scan_en``
     - ``core_clk``
     - 266.7 (30%), held constant by sign-off
     -
   * - ``scan_clk``
     - none
     - constant
     -

"Left inside" is the period less the budget and the setup uncertainty, for example
888.8 - 355 - 26.7 = 507.1 ps for the row and verdict ports. It covers the wire from the
pin, the port register's setup time on the way in, and its clock-to-output on the way out.
These registers sit next to the pins (the row and verdict registers in the 8 um west strip,
bus stations 1 and 2 at the north and south ends of the spine), so the margin is large.

In mode ``scan`` every top port takes 30% of 10 ns, which is 3000 ps, against the clock
of its domain: ``scan_clk`` for the core ports and chains 0 to 19, ``fab_clk`` for the bus
and chain 20, ``ref_clk`` for the PLL control ports and chain 21. Each chain is timed on the
clock of its own domain, since a chain never leaves its domain.

Every lane port but ``clk``, ``scan_mode`` and ``scan_en`` gets half the period each way:
444.4 ps in mode ``func`` and 5000 ps in mode ``scan``. These budgets are the lane's own and
are set in its sign-off configuration, not in the locked limits. Because both sides of every
lane crossing are registered next to the pins, half a period each way is far more than the
wire between a top register and a lane register needs (888.8 - 444.4 - 26.7 = 417.7 ps
inside the lane).

PLL control pins
----------------

The PLL's ``enable``, ``bandwidth`` and ``trim`` pins are driven by falling-edge registers
on ``ref_clk`` and checked against the Liberty's 150 ps setup and hold window on the PLL's
``ref_clk`` pin. A change leaves its register at 4000 ps. Setup is required by
8000 - 240 - 150 = 7610 ps, so 3610 ps are left for the register's clock-to-output and the
wire. The hold check is against the rising edge at 0 and needs 150 + 8 = 158 ps, against
4000 ps of arrival. No exception is needed.

Forwarded clock
---------------

The decoders and the writer are clocked by ``core_clk_out``, while the row and verdict
budgets count from the mean arrival of ``core_clk`` at our registers (call it A). The
forwarded clock leaves the tap through the west mid channel and the port registers are
balanced against the lanes, so the two are not the same edge unless we make them so. The
rule is:

* The rising edge of ``core_clk_out`` leaves our pin within A - 30 ps to A + 30 ps, at every
  corner. Sign-off's clocks check holds the port registers themselves near A as well. The
  window is applied once the clock tree is built, since before it the edge is measured on an
  ideal net.

Now let L be the insertion delay outside, from our ``core_clk_out`` pin to the clock pins of
the decoder and writer registers that face our ports. The outside registers see the edge at
A + L, within 30 ps. Write c for the outside clock-to-output plus wire to our input pins,
w for the wire from our output pins to the outside registers, and s and h for their setup
and hold times. Our budgets then describe the outside logic correctly when:

* input hold: L >= 30 ps - c(min)
* input setup: c(max) <= 325 ps - L
* output hold: L <= w(min) - h - 30 ps
* output setup: w(max) + s <= 325 ps + L

For example, with the outside registers balanced to our pin (L = 0), the decoder must show
at least 30 ps of clock-to-output and wire at its fast corner, the writer at least 30 ps of
wire plus its hold time, and each side keeps 325 ps of the 355 ps budget for its setup
paths. An outside tree that adds delay (L > 0) helps the input hold and the output setup and
costs the other two by the same amount. The chip team closes these four lines in its own
timing, and they belong in its integration note.

The first rule is measured, not constrained. The generated clock on the port makes the port a
clock source, and the timer takes no path constraint on a pin of the clock network. A
``set_max_delay`` or ``set_min_delay`` at the output of the cell that drives the pin is an
invalid endpoint, so ``bfp_top_forward.tcl`` holds only the generated clock.
The flow's timing ECO tries each threshold voltage of that buffer and keeps the one whose
edge lies nearest A at its worst corner, and the project's flat timing across both levels
reports the offset at SS and FF with one corner loaded a session, and fails beyond 30 ps. It
is the only place where the port registers, the lanes' own trees and the forwarded clock are
seen together. The four lines on L are not checked here, because the outside logic is not
ours.

Flat timing reads the top's constraints as they are, with one change: each port budget counts
from the register that the top's own timing chooses, with the lanes as their Liberty views,
found by a session of the top alone at the same corner and mode before each flat session. Left
to itself, the register nearest the mean arrival of the flat netlist is chosen over the lanes'
registers too, and on build 5 that was a register inside the SE lane copy whose clock arrives
10.4 ps before the top's choice, which made the flat check harder than the budget the chip sees.

Exceptions
----------

There is no multicycle path, no full false path and no clock group. Each exception has its
reason in a comment right above it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``create_clock core_clk`` on ``u_pll/clk_out``
     - func
     - the PLL output is the root of the core clock
   * - ``create_generated_clock core_clk_out`` on the port
     - both
     - the forwarded clock of the decoders and the writer
   * - ``set_case_analysis 0`` on ``scan_mode``, and on ``scan_en`` in sign-off only
     - func
     - scan is off: the bypass is deselected and scan flops take their functional input
   * - ``set_case_analysis 0`` on ``scan_clk``
     - func
     - the tester parks the shift clock, which also takes the unconditional bypass arc out
   * - ``set_case_analysis 1`` on ``scan_mode``, ``scan_en``
     - scan
     - shift: the PLL passes ``scan_clk`` and scan flops take their scan input
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n``,
       ``ref_rst_n``, ``fab_rst_n``
     - both
     - asynchronous resets into the first stage of a ``bfp_sync``, bounded by the latest mean
       register arrival of the capturing clock plus 1.3 of its periods, which is the 30% port
       budget and one period of wire (periods 888.8, 8000 and 1000 ps in func, 10000 in scan)
   * - the same from ``u_pll/lock``, to ``core_clk`` and to ``ref_clk`` separately
     - both
     - the asynchronous lock into each domain's synchronizer, and in the core domain through
       the release gate into the registers that take the core reset, bounded by one period of
       each clock

The resets meet only a synchronizer, at the first stage's data pin, and so does the lock in the
reference domain. In the core domain the lock meets its synchronizer too, and also gates the
release as it comes, so that a lock loss holds the core reset before any clock edge: through
that gate it reaches only the registers that take the core reset. The synchronizer absorbs any
phase, and a register behind the gate takes a lock loss on the first or second edge after it,
since the lock then stays low for at least three core periods (*PLL integration*, section
"Lock, reset and scan"), so a hold check on these paths means nothing. The bound keeps each one
within a cycle of its capturing clock.

Scan
----

Scan flops and chains are added by the layout flow. The RTL already has the scan ports, with
``scan_out`` tied low, and the sign-off configurations list them under ``[[inserted]]`` with
``scan_en`` held at 0 for the comparisons. In an early run on a synthesized netlist the
chains are not there yet, so the chain ports have budgets but nothing to time.

Not covered
-----------

* The transition of ``scan_en`` itself is timed in neither mode, because it is held at 0 in
  ``func`` and at 1 in ``scan``. Its fanout to every scan flop and clock gate is unchecked
  until a mode with ``scan_en`` free is added.
* Capture at the shift rate (``scan_en`` = 0 with ``scan_clk``) is not a mode of its own.
  Mode ``func`` times the same paths at 888.8 ps.
* The outside half of the forwarded clock rule, as described above.

Checks run
----------

Both levels were read by ``signoff run --early`` on netlists of the current RTL, mapped
quickly with Yosys to the ASAP7 RVT SS Liberty (the lane with its eight SRAMs, and the top
with the lanes and the PLL as black boxes). Lock, sdc, constrained and exceptions passed in
both modes, which is the best an early run can give (SIGNOFF PARTIAL). The top was read with
the lane's Liberty from its placed database. Slack, clock latencies and the forwarded clock
window were not judged, because an early run has ideal clocks and the PLL output drives
``core_clk_out`` straight.

The forwarded clock window was also tried in a separate OpenSTA session on a small netlist of the top's ports
with a buffer chain between the PLL output and ``core_clk_out``. It failed there as it should
(the rising edge arrived 147.7 ps after the port registers' mean, against 30 ps allowed).
