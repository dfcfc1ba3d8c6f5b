Filter slot count after the first synthesis
===========================================

The first full synthesis of both levels ran with ``FILTER_SLOTS`` = 8, with the 888.8 ps clock and the flow's synthesis settings (LVT, RVT and SLVT, no adder map). We count cells as sign-off's size check does, buffers and ties aside.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Buffers
     - Logic cells
     - Flops
     - Clock gates
     - Source
   * - ``bfp_lane``
     - 24,105
     - 1,803
     - 22,293
     - 4,638
     - 71
     - ``build/bfp_lane/logs/asap7/bfp_lane/base/1_cell_counts.log``
   * - ``bfp_top`` (lanes and PLL as black boxes)
     - 20,934
     - 1,671
     - 19,257
     - 4,953
     - 13
     - ``build/bfp_top/logs/asap7/bfp_top/base/1_cell_counts.log``

With four lanes that is 108,429 logic cells against the planned 104,000 (4 x 22,000 + 16,000).

To find the cost of a slot, we synthesized both levels again at 10 slots with a quick Yosys script (RVT only, slow corner, no scan or repair). Against the same script at 8 slots, each slot adds about 1,223 cells to a lane and 537 to the top:

.. list-table::
   :header-rows: 1

   * - Script
     - Lane at 8
     - Lane at 10
     - Top at 8
     - Top at 10
   * - quick Yosys, RVT at SS
     - 21,257
     - 23,703
     - 18,378
     - about 19,450
   
The top at 10 slots was read from the flat total of 114,264 cells less four lanes. Scaled to the flow's counts, the totals are about 108,400 at 8 slots, 103,000 at 7 and 97,700 at 6. Seven slots come nearest the planned size, so ``FILTER_SLOTS`` is set to 7 in ``bfp_pkg``. Throughput does not depend on it.

Before the change, the testbench was run at 7 slots in a scratch copy of the repository (``signoff run --only design,bench``): bench PASS, 15 of 15 items, ``bench_rows_per_cycle`` = 2. The shared cases were regenerated at 7 slots.

The flow's synthesis at 7 slots then gave 20,825 logic cells a lane (22,474 with buffers and ties, 4,529 flops, 69 clock gates) and 18,629 at the top (20,235, 4,884 flops, 13 clock gates), from the same ``1_cell_counts.log`` files. That is 101,929 logic cells in all, 2.0% under the planned 104,000, against 4.3% over at 8 slots. With buffers and ties the total is 110,131.

