Equivalence with the RTL: points left to random runs
====================================================

Reason
------

At release 1.0 the ``rtl`` group of both sign-off runs passed with a note that some compare
points were not proved and rested on the 64 random runs of 20,000 cycles:

* lane: 404 of 14,207 points (``u_config.g_filter[0].seed[0]`` and 401 more);
* top: 6 of 16,535 points (``u_distributor.due_row[0]`` to ``[5]``).

We ran the ``rtl`` group alone on the synthesized databases (``1_synth.odb``) of a build of
98a10b7, which gave the same counts, and read ``points.txt`` in the check's folder.

Lane
----

Every one of the 404 points is a register whose name matches the RTL. The check proved the
clock and reset of all 4,529 registers, and ``points.txt`` lists the 404 as undecided, not as
unmatched::

    undecided registers u_config.g_filter[0].seed[0]
    undecided registers u_config.g_filter[0].seed[10]
    undecided registers u_row_queue.g_entry[0].stored[16]
    undecided registers u_row_queue.g_entry[0].stored[17]

They are 98 seed registers and 306 bits of the row queue entries, all in the hash fields. Each
one loads an H3 hash bit, which is the parity of 21 to 41 key bits (behind the select between
configuration data and row key for column 0). ABC restructures these parity trees for
delay, so the netlist's trees have few inner nodes in common with the RTL's reduction. The
check's SAT sweep (``&fraig -x -C 3000; &sat -a -z -C 3000`` in its ``abc.log``) then gives up
on the wider parities. Seed bits with 33 or more key terms are
undecided in 82 of their 105 slots, and of the five narrowest bits (21 to 26 key terms) only one
slot of one bit is undecided.

No setting that leaves the netlist as it is changes this, because the names already match.
The change maps the two H3 units to XOR cells before ABC, with the RTL's pairing and with equal
pairs shared (``flow/bfp_lane/canonicalize.tcl``, read by ORFS as ``SYNTH_CANONICALIZE_TCL``).
ABC still maps all other logic. The registers are the same, but the rest of the netlist is not,
since ABC's result elsewhere in the lane moves too.

Top
---

The six points are the low bits of the distributor's due row::

    undecided registers u_distributor.due_row[0]
    ...
    undecided registers u_distributor.due_row[5]

A due row is loaded only when a sampled row is dealt, and a sampled row number has its low six bits
at 0, so these bits are 0 at every load. ABC finds this and maps them as a clear of ``due_row``
under the load enable (``NOR2`` of the register and the enable). The check has to show the same
fact from the dealing logic, and at the top its budget is 100 conflicts a point
(``&fraig -x -C 100`` in its ``abc.log``, against 3000 at the lane). A netlist in which the row select was mapped
to cells before ABC, so that these bits load ``sampled_row`` in the same way as bits 6 to 9, left
the same six points undecided. Keeping ``sampled_row`` as a net (``keep``) did not stop ABC either.
The cause is in the RTL, which is frozen, so the six points stay on the random runs and the top
gets no change.

Results
-------

Synthesis only, cell counts and areas from ``synth_stat.txt``, and points from ``rtl`` runs on
the synthesized databases:

.. list-table::
   :header-rows: 1

   * - Level and synthesis
     - Cells
     - Area (um2)
     - Points not proved
   * - lane, release settings
     - 22,966
     - 8,630.8
     - 404 of 14,207
   * - lane, H3 as XOR cells (the change)
     - 22,957
     - 8,623.2
     - 0 (4,529 of 4,529 registers)
   * - lane, ABC area script (``ABC_AREA = 1``), not kept
     - 24,838
     - 8,788.1
     - 0
   * - top, release settings
     - 20,240
     - 39,446.4
     - 6 of 16,535
   * - top, ``sampled_row`` kept as a net, not kept
     - 20,430
     - 39,457.5
     - 6
   * - top, row select mapped to cells, not kept
     - 20,378
     - 39,462.0
     - 6
   * - top, ABC area script, not kept
     - 23,210
     - 39,615.7
     - 6

The lane with the change was taken through the clock tree (without routing) to see what the
fixed trees cost in timing. Slack at the slow corner in mode ``func``, with parasitics estimated
from placement, read the same way on both databases:

.. list-table::
   :header-rows: 1

   * - Lane
     - Worst slack at detailed placement (ps)
     - Worst slack after the clock tree (ps)
     - Seed registers (ps)
     - Row queue (ps)
   * - release settings
     - +46.99
     - +18.10
     - +53.15
     - +52.16
   * - H3 as XOR cells
     - -9.61
     - +19.82
     - +27.36
     - +71.69

Before repair the seed path (configuration queue, column 0 select, hash, seed register) is the
worst path of the placed lane. Repair at the clock tree brings it back above the lane's worst.

Lane builds with the change
---------------------------

The lane was then built to GDS three times with the change and signed off each time (without
the lock, outside the main checkout):

.. list-table::
   :header-rows: 1

   * - Lane build
     - Verdict
     - rtl
     - What failed
   * - the change alone
     - SIGNOFF FAIL, 27 groups pass
     - pass, every point proved
     - ``clocks``: port skew 48.0 ps against 44.4 at SS, ``g_bank[7].u_bank.data[8]`` (the last flop of a scan chain, so a port register) 48 ps ahead of the mean
   * - with a delay buffer on each port register more than 30 ps ahead of the mean at the clock tree (one register)
     - SIGNOFF FAIL, 27 groups pass
     - pass
     - ``electrical``: 24 pins at 326.4 ps of slew at FF against 320, on one 106-pin net
   * - with repair aiming 20% past the slew and capacitance limits as well
     - SIGNOFF PASS, 28 groups
     - pass
     - none: setup +27.6 ps, hold +1.5 ps, port skew 34.5 ps, 51.80 mW, die 17,093.6 um2

The first build's ``equiv``, ``gatesim``, ``bench`` and ``mutants`` passed as well. The lane's hold
margin is thinner than release 1.0's (+1.5 against +4.7 ps), and flat timing has not been run
with the last of these lanes.

Release 1.2
-----------

Release 1.2 removed the cause of the six top points in the RTL (ff89daf). The distributor keeps
only the window number of its due row, ``due_window``, bits 9 to 6, and supplies the six zero bits
in the compare. The function is unchanged: the due row is a sampled row, whose low six bits are 0,
plus 512, a whole number of 64-row sample intervals. Two assertions hold it: a dealt sampled row has
its low six bits at 0, and the due distance is a multiple of the sample interval. In the release
1.2 build the top's ``rtl`` group proves all 4,996 registers' next states, 551 outputs and 1,062
macro inputs, and its notes list no point left to the random runs. The lane's proves all of its
registers, as in release 1.1.
