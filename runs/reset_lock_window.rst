Core reset: a release seen while the PLL lock is low
====================================================

This record gives the fault as found at release 1.2 (RTL of e1a6106, commit 854fb77 and before),
and then its mend (commit 1aa1222 and after, section "Mend").

Finding
-------

The testbench's ``resets`` run fails at ``+seed=32``:

.. code-block:: text

   BENCH FAIL 7683.816 ns resets: core_rst_n_out rose while the PLL lock was low
   BENCH FAIL: 1 errors

Sign-off ran ``resets`` at its default seed, which passed, so no sign-off run showed this. The
fault was in ``bfp_top_reset`` at every release from 1.0 to 1.2.

Cause
-----

The PLL lock reached the core reset through the core-clocked ``bfp_sync`` and the release stretch
counter, and neither had a reset of its own. When the PLL's clock stopped, both kept the state of the
last edge. If that edge was one of the last three before ``core_rst_n_out`` would rise, the state
is "lock high, stretch at or near its end". When the clock returns with the lock low, the
synchronizer still shows the old lock for two edges, so the stretch ends, the core domain leaves
reset, and then the synchronized lock falls and the domain enters reset again. The release after
lock then comes 19 to 20 core cycles after lock as usual.

In the failing run all three resets are pulsed together at their minimum lengths. ``rst_n`` is
released within a few core cycles of the fall, and ``ref_rst_n`` disables the PLL two to three
reference cycles after it falls, so the PLL's clock stops after the 18th core edge after
``rst_n`` rose, two edges before ``core_rst_n_out`` would rise. Columns: time (ns) at a rising core edge, PLL lock, synchronizer first
stage, synchronized lock, stretch count, ``core_reset`` and ``core_rst_n_out``, each as it stood
just before the edge:

.. code-block:: text

   7636.812  1 1 1 14 1 0
   7637.700  1 1 1 15 1 0      last edge before the clock stops
   7682.484  0 1 1 16 1 0      first edge after it returns
   7683.372  0 0 1 16 0 0
   7684.260  0 0 0 16 0 1      core_rst_n_out is 1 with the lock low
   7685.148  0 0 0  0 1 0

Window
------

``make report-reset-window`` (at 854fb77; ``make check-reset-window`` since) simulated ``bfp_top_reset`` alone with the west port's output register
in Icarus (``tests/reset_window``). It stops the clock and drops the lock together after each edge
of a release, as a falling PLL enable does, and restarts the clock with the lock low. The table
counts the rising edges with the lock low at which ``core_reset`` is 0 and at which
``core_rst_n_out`` is 1:

.. list-table::
   :header-rows: 1

   * - Clock stops after edge
     - Edges with ``core_reset`` at 0
     - Edges with ``core_rst_n_out`` at 1
   * - 10 to 16
     - 0
     - 0
   * - 17
     - 1
     - 0
   * - 18
     - 2
     - 1
   * - 19
     - 3
     - 2
   * - 20 to 24 (released)
     - 3
     - 3, the lock loss that *Ditchling-BFP interface*, section "Resets", describes

Edges count from the first rising edge after ``rst_n`` rises with the lock high, and
``core_rst_n_out`` rises on edge 20. ``row_ready`` follows ``core_rst_n_out``, since both are
registered from the same reset term, so a beat can be taken in those cycles and is then dropped
with the reset.

Effect and fix
--------------

The requirement that the core reset be held until lock was missed for one to three core cycles in
this window, and the decoders and the writer saw ``core_rst_n_out`` high for one or two cycles
while the PLL was not locked. At 854fb77 the interface listed the case as a known fault.

What was run
------------

The testbench (``tb/bfp_top_tb.sv``, unchanged) built with Verilator 5.046 outside the repository
(``--binary --timing``) with the RTL of ``design.json``, the PLL's behavioral model, the
``ICGx1_ASAP7_75t_R`` model of ``tests/loop`` and the platform's ``fakeram_256x64`` model changed
to store writes, as ``tests/loop/run_loop.sh`` changes it. Runs:

* ``resets`` with ``+verilator+rand+reset+2 +verilator+seed+11`` and ``+seed=1`` to ``60``: seed
  32 fails as above, the other 59 pass. The default seed passes.
* ``pll`` and ``resets_alone``, ``+seed=1`` to ``60``: all pass.
* ``resets`` with every 4.5 ns ``rst_n`` pulse of the run cut to 3.56 ns (four core cycles), on a
  copy of the bench: the same failure at 7977.2 ns, where ``rst_n`` is pulsed with the other two
  resets; nothing else failed.
* The trace above comes from a copy of the bench with one monitor added, which is not kept.
* ``make report-reset-window`` for the window table.

Not run: the netlists, which carry the same logic; seeds of the other runs; any fix.

Mend
----

Commit 1aa1222 mends the cause in two parts.

* RTL: the lock enters the core domain through ``bfp_reset_sync``, two flops whose asynchronous
  clear is the lock (their first stage takes a constant 1). A lock loss raises ``reset_hold``
  with no clock edge, so no release completes while the lock is low, and the port and reset
  registers take the reset on the next edge. The release still starts on the second edge after
  the lock rises, so the 16-cycle hold and the release 19 to 20 core cycles after lock and
  ``rst_n`` are as before. ``rst_n`` keeps its ``bfp_sync``.
* PLL requirement: after its lock falls the PLL keeps its clock running for at least eight rising
  edges before it stops (*PLL integration*, section "Lock, reset and scan"). The behavioral model
  drops the lock at once when its enable falls and stops its clock after eight more rising edges.
  The block takes the reset in on the first of them, so it is in reset before the clock stops and
  from the first edge when the clock returns.

Neither part alone is enough. With the eight-edge model and the old RTL, sign-off's bench still
fails the ``resets`` run: a lock that falls in the two cycles before a release completes is not
yet through the synchronizer. With the new RTL and a PLL that stops its clock with its lock, a
lock loss in traffic still leaves the core logic out of reset for the first edge of the returning
clock, since ``core_reset`` and the lanes' reset registers are ordinary flops.

The kit has no scan flop with an asynchronous clear, so the two flops of ``bfp_reset_sync`` are
the design's only flops off the scan chains (``flow/common/scan.tcl`` leaves them out, and the
scan shift check counts them apart and fails unless the top has exactly those two).

Runs of the mend
~~~~~~~~~~~~~~~~

``make check-reset-window`` (``tests/reset_window``, Icarus, ``bfp_top_reset`` with the west
port's output register) drops the lock after each of the first 40 core edges of a release that
follows an ``rst_n`` pulse, at two phases between edges (80 cases; from edge 20 on the core is
already out of reset, as in traffic), runs the clock ``RESET_WINDOW_STOP`` more rising edges, stops
it, and restarts it with the lock low. It fails if the core leaves reset or ``core_rst_n_out``
rises at an edge with the lock low, if ``core_rst_n_out`` is still high at the fourth edge after
the lock fell, if the clock stops with ``core_reset`` low, or if an edge of the returning clock
finds the core out of reset or ``core_rst_n_out`` high. Results on the working tree of 1aa1222:

.. list-table::
   :header-rows: 1

   * - RTL
     - Edges after the lock falls
     - Result
   * - with ``bfp_reset_sync``
     - 8 (the model), 4, 3, 2 or 1
     - pass; ``core_rst_n_out`` falls on the first edge after the lock
   * - with ``bfp_reset_sync``
     - 0 (the check's self-test)
     - fail, 65 failures, all in traffic: the core out of reset at the first returning edge
   * - before the mend (854fb77)
     - 8, 4 or 3
     - fail, 8 failures: in four cases near the end of a release the core leaves reset and
       ``core_rst_n_out`` rises at an edge with the lock low
   * - before the mend (854fb77)
     - 2, 1 or 0
     - fail, 150 to 280 failures: the same eight, the clock stopping with the core out of reset
       (45 to 48) and edges of the returning clock with the core out of reset (94 to 227)

Sign-off's bench (``signoff run signoff/bfp_top.toml --only design,bench``), with the locked
``tb/bfp_top_tests.svh`` whose ``resets`` run stops the PLL after each core edge of a release
that follows a 3.556 ns ``rst_n`` pulse:

* RTL of 854fb77 and the model before the mend: ``resets`` fails ("core_rst_n_out rose while the
  PLL lock was low", first at 12217.2 ns), 16 of 17 runs pass.
* RTL of 854fb77 and the eight-edge model: ``resets`` fails the same way (first at 11917.3 ns, four
  times), 16 of 17.
* RTL and model of 1aa1222: 17 of 17 pass.

Full scan again (release 1.4)
-----------------------------

The kit has no scan flop with an asynchronous clear, so the two flops of ``bfp_reset_sync`` stood
off the scan chains in release 1.3, and the block was not full scan. Commit b46e150 takes them
out. The lock enters the core domain through the ``bfp_sync`` that it shares with ``rst_n``, as
before the mend, and ``bfp_top_reset`` ANDs the lock as it comes into the release condition
(``inputs_high = rst_sync_n & lock_sync & pll_lock``). A lock loss so raises ``reset_hold`` with no
clock edge, as the asynchronous clear did, and the release still starts on the second edge after
the lock rises. Every flop is a plain scan flop again, and the scan insertion and the scan shift
check lose their exception.

The gate brings the lock unsynchronized into the registers that take the core reset: the release
stretch, the core reset register, the four lane resets and the west port's ``core_rst_n_out``,
``row_ready``, ``verdict_credit`` and verdict queue flags (17 registers on the placed top of the
release 1.4 build). A register that takes the fall inside its setup window may resolve either
way, so it takes the loss on the first or second edge. That needs the lock to stay low across the
second edge, and the block asks the PLL for at least three core periods of low lock once it falls
(*PLL integration*, section "Lock, reset and scan"); the model keeps it low until 16 reference
edges after its enable rises again. A shorter lock pulse could reach some of these registers and
not others: this is reasoning, since no simulation here has cell delays or metastability, and no
bench drives such a pulse, which the model cannot make.

Runs before the change, on release 1.3 (9ef80fe):

* ``scripts/scan_shift.py`` without the exception, on the release 1.3 build's routed top: SCAN
  FAIL, "2 flops without scan, such as ``u_reset.u_lock_sync.first_stage``"; the 22 chains and
  their 23,064 flops shift.
* ``scripts/pll_interface.py`` with the release gate rule (f440c98), on the same netlist and its
  sign-off parasitics at SS: FAILED with 11 misses (the two clear pins are no first stage's data
  pin, the core domain has no first stage, and the lock reaches none of the six registers that it
  must reach through the gate).

Runs of the change, on the working tree of b46e150 and f440c98:

* ``make check-reset-window`` with the clock stopping 8, 4, 3, 2 or 1 edges after the lock falls:
  pass, 80 cases each ("last edge with core_rst_n_out high after the loss: 1"); with 0 (the
  self-test): fail, 65 failures, as with ``bfp_reset_sync``.
* ``signoff run signoff/bfp_top.toml --only design,bench``: design 14 of 14, bench 17 of 17.
* ``crossings`` on the placed top of the release 1.4 build (a scratch configuration naming its
  placement database): 5 of 5 items pass; the lock reaches the two first stages under the
  ``synchroniser`` entry and the 17 registers above under the ``other`` entry.
* ``scripts/pll_interface.py`` on a netlist written from that placement database: the lock reaches
  the two first stages and one AND3 input, and through it the 17 registers; its self-test catches
  the planted lock into an AND gate elsewhere ("lane_cfg_data[0] ... no register of the core
  reset"). Those runs had release 1.3's parasitics, so their timing lines are not figures.
