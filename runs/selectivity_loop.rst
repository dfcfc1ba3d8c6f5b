Selectivity loop simulation
===========================

``tests/loop/run_loop.sh`` builds the RTL with Verilator and measures the selectivity loop in every lane, from the cycle in which the context holding a window's last sampled result marks it finished (one cycle before the lane's result register, so the count is one cycle long at most) to the cycle in which the first probe chosen under the new order has its address in a bank unit's address register. It fails when any lane takes more than 14 cycles. Three scenarios run: the result queue full (finished rows held back in every lane), every row context waiting on bank 0, and every context waiting on bank 0 with the rows ending together with the window.

.. list-table::
   :header-rows: 1

   * - Scenario
     - 8 slots (lanes 0 to 3)
     - 7 slots (lanes 0 to 3)
     - 7 slots, old requests dropped (lanes 0 to 3)
   * - result queue full
     - 13, 13, 13, 13
     - 13, 13, 13, 13
     - 13, 13, 13, 13
   * - every context waiting on bank 0
     - 11, 11, 11, 11
     - 11, 11, 11, 11
     - 11, 11, 11, 11
   * - every context waiting on bank 0, rows ending with the window
     - 11, 11, 14, 14
     - 11, 11, **16**, **16**
     - 11, 11, 12, 12

The 8-slot figures come from the run at commit 61b5a37 (``build/loop/run.log`` of that session). The 7-slot figures come from the run at commit e8e8c99 (``build/ci/loop_fs7.log``), which fails. The last column comes from a run of the working tree with the change below, before it was committed (``build/loop/loop.log``), which ends in ``LOOP PASS``.

In the failing case the new order reaches lanes 2 and 3 at the tail of the stream, where every row needs all seven probes in bank 0 and the bank takes one probe a cycle. A trace of lane 2, from a scratch copy of the testbench that printed its context and grant state each cycle, showed seven busy contexts in the first cycle of the new order. One had finished, four had their last probe in flight, one (context 12) had a probe in flight and filters left, and the seventh (context 13) still had its request waiting. The grant took that request in the first cycle of the new order, so it was issued under the old order, and no context could choose again until the first probe result came back to a context with filters left:

::

    loop: lane 2 order at cycle 8, chosen at cycle 13 by context 12, 0 finished rows waiting at the start
    LOOP lane 2 cycles 16

The grant now drops the waiting requests of ordinary rows until the first request under the new order, instead of granting them, and each such context chooses again in the next cycle. In that cycle the ports take only an urgent request. The filter of a dropped request has not been probed, so the row loses nothing, and the verdict does not depend on the order in which its filters are probed. Sampled rows keep their requests, because they probe every pushed filter in any order. The hold is decoded from the registered ``order_fresh`` flag and the request slots alone, so it adds no gate to the chooser and joins the grant's picks only at the port selects. No placement or timing run has checked this yet. In the same trace, context 13 is dropped in the first cycle of the new order, chooses again in the next one and takes port 0 as the urgent request:

::

    loop: lane 2 order at cycle 8, chosen at cycle 9 by context 13, 0 finished rows waiting at the start
    LOOP lane 2 cycles 12

New assertions in the grant and the context check that a dropped request is never also granted, that no ordinary row's request from before an order change is still waiting a cycle later, and that only a waiting ordinary row is dropped. Each was seen to fail in the loop testbench on a scratch copy of the RTL with one fault put in: port 1 not held, nothing dropped, and a context dropped with no request waiting. A fourth fault, dropped slots left full, was caught by the existing check that a context never requests while its slot is full.

The cost is up to two idle port cycles in each lane at an order change, which comes at most once in 512 rows. The ``slots`` run of the top testbench, which crowds rows into three banks, went from 1.0980 rows a cycle (96.1%, as the testbench notes record) to 1.0960 (95.9% of the port limit, against a bar of 95%), and the workload still gives 2.0 rows a cycle. The new figures come from ``signoff run signoff/bfp_top.toml --only lock,design,bench`` on the same working tree (``build/loopfix/top_function.log``), which passed its design and bench items.
