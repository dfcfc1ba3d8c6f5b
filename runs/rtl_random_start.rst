RTL after freeze: assertions from the first reset on
=====================================================

Reason
------

Top sign-off run 1 (``runs/bfp_top_signoff_1.rst``) failed gate-level simulation on all 24 items:
when the flops and memories start at ones or at random values, every test stopped at 16 to 76 ns
on an assertion inside the lane RTL (``bfp_lane_bank.sv`` line 117, ``bfp_lane_grant.sv`` line
237). Sign-off simulates the lanes from their RTL inside the top's netlist, and the lane
assertions were disabled only while the lane's ``rst_n`` was low.

The reset is synchronous. ``rst_n`` and the PLL lock pass a two-flop synchronizer, a stretch
counter and one flop beside each lane's pins (``bfp_top_reset``, ``bfp_top_lane_port``) before they
reach a lane. From a random start those flops can hold the released value for the first core
cycles, so a lane, and the top's own blocks, run for some cycles from their start values before
the reset arrives. The checks fired on that state. It is the state before the first reset, which the
design clears when the reset comes, and no output is judged before it.

Change (e5f39cd)
----------------

Each module with assertions (``bfp_lane``, ``bfp_lane_bank``, ``bfp_lane_context``,
``bfp_lane_grant``, ``bfp_lane_queue``, ``bfp_top_config``, ``bfp_top_distributor``,
``bfp_top_rob``, ``bfp_top_west_io``) has a ``reset_seen`` register that starts at 0 and is set by
its reset. Every ``disable iff`` also holds while it is 0. The register drives only assertions.
Synthesis removes assertions (``chformal -remove``) and then the register: a Yosys run of the
same pattern on a small module left only the design's own flop. No assertion condition and no
design logic changed.

What was run
------------

The RTL bench (``tb/bfp_top_tb.sv``) built with Verilator 5.046 outside the repository
(``--binary --timing --assert``), with the PLL's behavioral model, an ``ICGx1_ASAP7_75t_R`` model
written for the run, and the platform's ``fakeram_256x64`` model changed to store writes. The
stock model ORs each write into the old word, so from a random start it keeps stray ones, and
the first runs with it failed the workload on verdicts for that reason only. Start values came
from ``+verilator+rand+reset+1`` (ones) or ``+verilator+rand+reset+2 +verilator+seed+N``:

.. list-table::
   :header-rows: 1

   * - Tests
     - Start values
     - RTL before (69b572c)
     - RTL after (e5f39cd)
   * - workload, mixed (seed 2), resets, slots
     - ones
     - BENCH PASS
     - BENCH PASS
   * - workload, mixed (seed 2), resets, slots
     - random, seed 1
     - BENCH PASS
     - BENCH PASS
   * - workload, mixed (seed 2), resets, slots
     - random, seeds 7 and 23
     - fail at 64 to 74 ns: ``bfp_top_distributor.sv`` line 320 (now 329), assertion failed
     - BENCH PASS

The RTL alone does not show the lane assertions from the sign-off run, since there the top is a
netlist whose flops start at the given values. The sign-off runs of the rebuilt levels are the
test of the change on the netlists; see ``runs/signoff_clean_1.rst``.

What was not run: the other eight bench tests from random starts, and any seed beyond 1, 7 and 23.
