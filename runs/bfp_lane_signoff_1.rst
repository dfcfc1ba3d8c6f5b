Lane sign-off run 1
===================

The first whole ``signoff run signoff/bfp_lane.toml`` (eight jobs, about 19 minutes), on the routed lane of ``runs/bfp_lane_route_1.rst`` at commit 9584e7b, both modes. It ends in ``SIGNOFF FAIL`` with 23 checks passing:

::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
    FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
    FAIL  clocks       fail port_skew/func/SS/core_clk: 0.057066 ns (at most 0.04444), g_bank[7].u_bank.data[14]$_DFF_P_/CLK at 0.2064, mean 0.2635; 6 of 985 port registers over
                       fail slew/func/TT: 80.426 ps (at most 60), g_bank[0].u_bank.read_pending$_SDFF_PN0_/CLK; 4 of 4529 pins over
    FAIL  routing      fail rules/Metal_Spacing/M4: 6 in .../routing/violations.txt: g_bank[0].u_bank.read_data[0] and inst:g_bank[2].u_bank.u_ram.u_ram at 16.708 126.600 um, ...
    ERROR record       error run: runs/signoff.csv has no row for bfp_lane: run once with --record, and commit it
    SIGNOFF FAIL bfp_lane (not signed off): 23 passed; failed: structure, routing, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, SS / TT / FF, mode ``func``
     - +2.7 / +108.1 / +157.0 ps
     - 0
   * - hold slack, SS / TT / FF, both modes
     - +29.7 / +20.4 / +6.3 ps
     - 0
   * - setup slack, mode ``scan``, SS
     - +4287 ps
     - 0
   * - clock latency at SS, skew, slew
     - 263.5 ps, 111.3 ps, 80.4 ps
     - slew 60 ps at TT
   * - port skew at SS
     - 57.1 ps
     - 44.4 ps
   * - power on the workload
     - 51.7 mW (45.0 mW of it the SRAMs)
     -
   * - static IR
     - 0.65% (4.6 mV)
     - 1.0%
   * - DRC, LVS, gate-level simulation, equivalence, crossings, exceptions, constraints
     - pass
     -
   * - router markers
     - 6
     - 0
   * - mutants, all / control
     - 86.7% / 75.0%
     - 85% / 70%
   * - lines and branches covered
     - 100% / 100%
     - 90%

Causes and fixes:

* ``structure``: ``scan_mode`` is a lane port that no logic of the lane reads. It is now listed under ``[[allow]]`` in ``signoff/bfp_lane.toml`` with its reason, which the next run takes.
* ``electrical``: the chains are stitched after global placement, when the port buffers are already in, so the last flop of chains 0 to 2 drives its ``scan_out`` port straight. The scan script must put a buffer on each ``scan_out`` it stitches; open.
* ``clocks``: the SRAM clock pins hang on the leaf net whose driver is nearest, 56.6 um away for bank 0, and the long wire gives 80 ps of slew at four pins of that bank and spreads the port registers' arrivals. Each SRAM needs a leaf of its own or a nearer one; open.
* ``routing``: see ``runs/bfp_lane_route_1.rst``; the SRAMs of a column need a gap; open.
* ``record``: the figures were not yet recorded; run 2 below records them in ``runs/signoff.csv``.

Notes from the tool that bound the results: the SRAM has a typical view only, so paths through it are estimates; the DRC deck ran on 38 of the die's 187 windows, and 13,574 markers of 13 rules that stock blocks break too were not judged; ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins; one set of RC rules serves both corners.

Run 2
-----

The same database, run again with ``--record`` after the ``[[allow]]`` entry and the pending rows for the three open checks were added (``build/signoff_bfp_lane_2.log`` of this session):

::

    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bfp_lane (not signed off): 24 passed; open: routing, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``structure`` now passes, every figure above is unchanged, and ``runs/signoff.csv`` holds the recorded figures that later runs are compared with.
