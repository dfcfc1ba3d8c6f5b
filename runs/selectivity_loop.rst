Selectivity loop simulation
===========================

``tests/loop/run_loop.sh`` builds the RTL with Verilator and measures the selectivity loop in every lane, from the cycle in which the context holding a window's last sampled result marks it finished (one cycle before the lane's result register, so the count is one cycle long at most) to the cycle in which the first probe chosen under the new order has its address in a bank unit's address register. It fails when any lane takes more than 14 cycles. Three scenarios run: the result queue full (finished rows held back in every lane), every row context waiting on bank 0, and every context waiting on bank 0 with the rows ending together with the window.

.. list-table::
   :header-rows: 1

   * - Scenario
     - 8 slots (lanes 0 to 3)
     - 7 slots (lanes 0 to 3)
   * - result queue full
     - 13, 13, 13, 13
     - 13, 13, 13, 13
   * - every context waiting on bank 0
     - 11, 11, 11, 11
     - 11, 11, 11, 11
   * - every context waiting on bank 0, rows ending with the window
     - 11, 11, 14, 14
     - 11, 11, **16**, **16**

The 8-slot figures come from the run at commit 61b5a37 (``build/loop/run.log`` of that session). The 7-slot figures come from the run at commit e8e8c99 (``build/ci/loop_fs7.log``), which fails.

In the failing case the new order reaches lanes 2 and 3 while every one of their contexts already holds a request for bank 0, chosen under the old order. No context is free to choose under the new order until a probe result frees one, which took five cycles here:

::

    loop: lane 2 order at cycle 8, chosen at cycle 13 by context 12, 0 finished rows waiting at the start
    LOOP lane 2 cycles 16

The urgent grant settles the other half of this case: once a request is chosen under the new order it takes port 0 in the next cycle. What is missing is a way to choose under the new order while every context is waiting. One fix is to let one waiting context of an ordinary row drop its old-order request and choose again when the order changes, which is safe because that filter has not been probed yet. The RTL has not been changed, and the miss stands in ``signoff/pending`` under ``selectivity_loop``.
