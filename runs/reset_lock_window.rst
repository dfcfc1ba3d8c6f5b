Core reset: a release seen while the PLL lock is low
====================================================

Finding
-------

The testbench's ``resets`` run fails at ``+seed=32``:

.. code-block:: text

   BENCH FAIL 7683.816 ns resets: core_rst_n_out rose while the PLL lock was low
   BENCH FAIL: 1 errors

Sign-off runs ``resets`` at its default seed, which passes, so no sign-off run has shown this.
The fault is in ``bfp_top_reset`` at every release since 1.0, and it is not fixed.

Cause
-----

The PLL lock reaches the core reset through the core-clocked ``bfp_sync`` and the release stretch
counter, and neither has a reset of its own. When the PLL's clock stops, both keep the state of the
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

``make report-reset-window`` simulates ``bfp_top_reset`` alone with the west port's output register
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

The requirement that the core reset be held until lock is missed for one to three core cycles in
this window, and the decoders and the writer see ``core_rst_n_out`` high for one or two cycles
while the PLL is not locked. *Ditchling-BFP interface*, section "Resets", states the case as a
known fault. A fix needs the core reset to see the lock loss without core clock edges, for
example a release that also waits for the reference-domain view of the lock, or a PLL that keeps
its clock for four core cycles after its lock falls. Either is an RTL or PLL change for a later
release and was not tried.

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
