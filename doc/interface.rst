Ditchling-BFP interface
=======================

Ditchling-BFP takes rows from the scan decoders on a 288-bit valid/ready stream, probes each row against the pushed Bloom filters and returns one keep bit a row, in row order, on a 2-bit valid/ready stream. Configuration beats share the row stream. This document gives what is seen at the ports of ``bfp_top`` and ``bfp_lane`` and in the configuration registers, fully enough to verify the design from. Constants are those of the package ``bfp_pkg``, with ``FILTER_SLOTS`` written as F. F is 7.

Every valid/ready port transfers a beat on a rising edge of its clock at which both valid and ready are 1. A valid beat stays unchanged until it is transferred or its domain enters reset, and ``verdict_valid`` falls with ``core_rst_n_out``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``row_valid``
     - in
     - 1
     - core
     - west
     - row or configuration beat is valid
   * - ``row_ready``
     - out
     - 1
     - core
     - west
     - beat is accepted (comes from a register)
   * - ``row_data``
     - in
     - 288
     - core
     - west
     - beat, format below
   * - ``verdict_valid``
     - out
     - 1
     - core
     - west
     - verdict beat is valid
   * - ``verdict_ready``
     - in
     - 1
     - core
     - west
     - writer accepts the verdict beat
   * - ``verdict_data``
     - out
     - 2
     - core
     - west
     - bit i is the keep bit of row i of the row beat (0 for an absent row)
   * - ``core_clk_out``
     - out
     - 1
     - core
     - west
     - forwarded core clock for the decoders and the writer
   * - ``core_rst_n_out``
     - out
     - 1
     - core
     - west
     - core reset, low while the core domain is in reset
   * - ``fab_clk``
     - in
     - 1
     - fabric
     - north
     - fabric clock, 1.0 GHz
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - north
     - fabric reset, active low
   * - ``bus_in_data``
     - in
     - 512
     - fabric
     - north
     - bus data into station 1
   * - ``bus_in_sideband``
     - in
     - 32
     - fabric
     - north
     - bus sideband into station 1
   * - ``bus_out_data``
     - out
     - 512
     - fabric
     - south
     - bus data out of station 2
   * - ``bus_out_sideband``
     - out
     - 32
     - fabric
     - south
     - bus sideband out of station 2
   * - ``ref_clk``
     - in
     - 1
     - reference
     - south
     - PLL reference, 125 MHz
   * - ``ref_rst_n``
     - in
     - 1
     - async
     - south
     - reference reset, active low
   * - ``pll_enable``
     - in
     - 1
     - reference
     - south
     - PLL enable
   * - ``pll_bandwidth``
     - in
     - 2
     - reference
     - south
     - PLL loop bandwidth select
   * - ``pll_trim``
     - in
     - 4
     - reference
     - south
     - PLL charge-pump trim
   * - ``pll_locked``
     - out
     - 1
     - reference
     - south
     - PLL lock, synchronized to the reference clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``scan_clk``
     - in
     - 1
     - scan
     - south
     - shift clock, passed to the core domain through the PLL bypass
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 1 in mode ``scan``: selects the PLL bypass
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - 1 while shifting
   * - ``scan_in``
     - in
     - 22
     - per chain
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 22
     - per chain
     - south
     - chain outputs

In mode ``func``, ``scan_mode`` and ``scan_en`` are 0. The core clock comes from ``u_pll/clk_out``, which is ``ref_clk`` multiplied by 9 (1.125 GHz) while the PLL is enabled and ``scan_clk`` while ``scan_mode`` is 1.

Scan chains 0 to 15 are the lanes' chains, chain ``4*lane + c`` for lane 0 (NW), 1 (NE), 2 (SW) and 3 (SE). Chains 16 to 19 are the top's core-clock chains, chain 20 the fabric-clock chain and chain 21 the reference-clock chain. In the RTL the top's own ``scan_out`` bits are 0, and the lane bits are the lanes' ``scan_out``. The chains are stitched in the layout.

Row beat format
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Row beat
     - Configuration beat
   * - [63:0]
     - row 0, key column 0
     - payload data
   * - [127:64]
     - row 0, key column 1
     - payload fields (below)
   * - [191:128]
     - row 1, key column 0
     - ignored
   * - [255:192]
     - row 1, key column 1
     - ignored
   * - 256
     - row 0 present
     - ignored
   * - 257
     - row 1 present
     - ignored
   * - 258
     - 0
     - 1
   * - [263:259]
     - ignored
     - opcode
   * - [287:264]
     - reserved, must be 0
     - reserved, must be 0

A beat with bit 258 at 1 is a configuration beat. Otherwise it is a row beat, which holds no row when bit 256 is 0, one row when bit 256 is 1 and bit 257 is 0, and two rows when both are 1. A beat with no row is accepted and dropped, and gets no verdict beat. Every other row beat gets exactly one verdict beat, in order. Bit 257 counts only when bit 256 is 1. The reserved bits must be 0 and are ignored by the design.

Rows are numbered in stream order from 0 after each core reset, row 0 of a beat before row 1. Row n is sampled when n mod 64 is 0, so the first row after a reset is sampled.

Configuration beats
-------------------

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields used
     - Effect
   * - 0
     - ``NOP``
     - none
     - none
   * - 1
     - ``WRITE_WORD``
     - bank, word, data
     - writes the 64-bit filter word in every lane's bank SRAM
   * - 2
     - ``SET_SEED``
     - slot, data
     - sets the 64-bit seed of filter ``slot``
   * - 3
     - ``SET_FILTER``
     - slot, data
     - sets the base, size and key column of filter ``slot``
   * - 4
     - ``PUSH``
     - slot
     - marks filter ``slot`` pushed, then restarts the statistics
   * - 5
     - ``CLEAR``
     - none
     - marks every filter not pushed, then restarts the statistics
   * - 6
     - ``SET_WINDOW``
     - data
     - sets the window length W from data[15:0]; a value below 8 is ignored entirely
   * - 7
     - ``SET_THRESHOLD``
     - data
     - sets the disable threshold T from data[15:0]
   * - 8 to 31
     - reserved
     - none
     - none

The payload fields are data in bits [63:0], word address in [71:64], bank in [74:72] and slot in [83:80]. Other payload bits are ignored. A ``SET_SEED``, ``SET_FILTER`` or ``PUSH`` whose slot is F or more does nothing, and neither does a reserved opcode. The slot field is ignored by the other opcodes. Every configuration beat, including one that does nothing, waits for the drain described under Ordering.

``SET_FILTER`` data holds the base word address in bits [7:0], the size code s in bits [11:8] and the key column in bit 12. Filter f then uses 2^min(s, 8) words in each bank, from its base upward, and wraps at word 255.

Configuration registers
-----------------------

The registers are written only by configuration beats. "Reset" is the value after a core reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Where
     - Width
     - Reset
     - Written by
   * - filter words, bank b, word a
     - every lane, SRAM b
     - 64
     - kept (unknown at power-up)
     - ``WRITE_WORD``
   * - seed hash of filter f (H3 of the seed)
     - every lane
     - 32
     - 0
     - ``SET_SEED``
   * - base of filter f
     - every lane
     - 8
     - 0
     - ``SET_FILTER``
   * - size code of filter f
     - every lane
     - 4
     - 0
     - ``SET_FILTER``
   * - key column of filter f
     - every lane
     - 1
     - 0
     - ``SET_FILTER``
   * - pushed mask
     - top and every lane
     - F
     - 0
     - ``PUSH``, ``CLEAR``
   * - window length W
     - top
     - 16
     - 64
     - ``SET_WINDOW``
   * - disable threshold T
     - top
     - 16
     - 48 (release 1.3), 65535 (releases 1.0 to 1.2)
     - ``SET_THRESHOLD``
   * - enable vector
     - top
     - F
     - 0
     - ``PUSH``, ``CLEAR``, window close
   * - filter order
     - top and every lane
     - 4F
     - slot order
     - ``PUSH``, ``CLEAR``, window close

Filter words keep their contents through every reset. A filter word must be written before a pushed filter probes it. The seeds, descriptors, pushed mask, enable vector and order are reset.

Release 1.3 changes only the reset value of T, to three quarters of the default window, so that the disable rule acts from reset without a ``SET_THRESHOLD`` write. With the reset value of the earlier releases no count can exceed T, and no filter is disabled until T is written.

Hash and probe
--------------

The H3 hash maps a 64-bit key to 32 bits: bit i of the key, when set, XORs row i of a fixed 64 x 32 matrix into the result. The matrix is drawn by the generator in ``model/h3.py``, which also writes ``rtl/bfp_h3_pkg.sv``. A ``SET_SEED`` stores H3(seed). For filter f with key column c, seed hash S and size code s, the row's hash is h = H3(key c) XOR S, which equals H3(key c XOR seed). The probe reads bank h[2:0] at word (base + (h[10:3] AND mask)) mod 256, where mask is 2^min(s, 8) - 1. It passes when the word's bits h[16:11], h[22:17] and h[28:23] are all 1. Bits h[31:29] are not used.

Verdicts
--------

Each row carries the enable vector in force when it is dealt. Row n's keep bit is 1 when it passes every filter enabled for it, and 1 when no filter is enabled. The order in which filters are probed, and early exit, change the timing of a verdict but never its value. A sampled row is probed against every pushed filter, enabled or not, and its result for each pushed filter is counted by the statistics.

Verdict beats leave in row beat order. Each carries the keep bits of one row beat: bit 0 for row 0, bit 1 for row 1, and bit 1 is 0 for a one-row beat.

Statistics, sort and enable vectors
-----------------------------------

The statistics are restarted by a core reset and by every ``PUSH``, ``CLEAR``, ``SET_WINDOW`` (when applied) and ``SET_THRESHOLD``. After a restart, sampled rows are numbered from 0 by sample number, and window w holds sample numbers wW to (w+1)W - 1, with W as it was at the restart. A window's count for filter f is the number of its samples that passed filter f. Its last sampled row is the one with sample number (w+1)W - 1, and its due row is that row's number plus 512.

A window closes when the results of all its W samples have arrived at the top. Its counts are then sorted. The new order lists the pushed filters by count, lowest first, with ties in slot order, followed by the filters not pushed in slot order. The new enable vector is the pushed mask with every filter whose count exceeds T cleared. The order goes to every lane when the sort ends. The enable vector applies from the window's due row onward, until the next vector, push or clear. Because W is at least 8, windows close at least 512 rows apart, and one vector at most is scheduled. The dealing of the due row waits for its vector.

A restart also has these effects:

- ``PUSH`` and ``CLEAR`` cancel the scheduled vector, make the pushed mask the enable vector from the next row, and send the slot order to every lane.
- ``SET_WINDOW`` and ``SET_THRESHOLD`` cancel the scheduled vector and leave the enable vector and the order unchanged.

Because every configuration beat waits for the lanes to empty and for any sort to end, the enable vector of every row, the counts and the sequence of orders depend on the input stream alone.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two probes for one bank in one cycle
     - the grant takes one, by rotating priority; the other waits
   * - configuration beat against rows
     - dealing stops at the beat; the beat waits until every dealt row's result has reached the reorder buffer and any sort has ended; rows behind it are dealt only when every lane has returned every configuration credit, which a lane does once the write has taken effect
   * - four result ports into the reorder buffer
     - each row has its own tag and entry, so writes never meet; the order is free
   * - a window close against a push or clear
     - cannot meet, because the push waits for the sort to end; the push then cancels the new scheduled vector
   * - the due row against its sort
     - the due row waits for the vector
   * - a new order against probes in flight
     - granted probes, and waiting requests of sampled rows, finish under the old order; until the first request chosen under the new order is granted, a lane drops the waiting requests of ordinary rows, which choose again under the new order, and its ports take only that first request, which wins the next grant for its bank

Verdict backpressure holds verdict beats first in the west port's verdict queue of four beats and then in the reorder buffer. When the buffer has no room for the next beat's rows (it holds 256 rows, or 255 and the beat has two), dealing stops. That beat and up to three behind it wait in the distributor's queue of four beats, and ``row_ready`` falls when the queue is full. With ``verdict_ready`` held at 0 from reset, the design therefore takes eight beats beyond the 256 rows of the buffer, which is 272 rows in two-row beats and 264 in one-row beats.

Resets
------

``rst_n``, ``ref_rst_n`` and ``fab_rst_n`` are asynchronous, active low. Each is synchronized in its own domain by two flip-flops and then used as a synchronous reset. The PLL's lock enters the core domain through two flip-flops too, and also gates the core's release as it comes, unsynchronized, so a lock loss holds the core reset at once, without a clock edge, and a rising lock is taken in on the second core edge. Every clock gate but the SRAM gates is open while its domain is in reset. An SRAM gate opens only in a cycle that reads or writes its SRAM, so it stays shut in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What a reset of this domain alone does
   * - ``rst_n``
     - 4 core clock cycles (3.6 ns), with the PLL locked
     - clears every core register, drops every row and verdict in flight, restores every configuration register but the filter words, and restarts row numbering; ``row_ready``, ``verdict_valid`` and ``core_rst_n_out`` fall within four core cycles after ``rst_n`` falls and stay 0 until at least 16 core cycles after it rises
   * - ``ref_rst_n``
     - 3 reference cycles (24 ns)
     - clears the PLL control registers, so the PLL is disabled and loses lock until the registers take ``pll_enable`` again; ``pll_locked`` is 0 from at most three reference cycles after ``ref_rst_n`` falls; the core domain is then in reset until 16 core cycles after lock returns
   * - ``fab_rst_n``
     - 3 fabric cycles (3 ns)
     - clears the sideband bits of both bus stations; ``bus_out_sideband`` is 0 from at most four fabric edges after ``fab_rst_n`` falls until the stations have taken two beats after the synchronized reset ends; data bits have no reset and keep passing

The core domain is also held in reset while the PLL lock is 0, and for 16 core cycles after lock and ``rst_n`` are both high. ``core_rst_n_out`` rises 19 to 20 core cycles after both are high. All lanes and the top's core logic leave reset in the same cycle. While the core domain is in reset, ``row_ready`` and ``verdict_valid`` are 0, and no lane accepts a row or returns a credit. A row stream access in the first cycle after ``core_rst_n_out`` rises is accepted normally. A ``WRITE_WORD`` that is still in flight when the core domain resets may or may not reach the SRAMs, so the configuration must be written again after a core reset.

When the PLL's lock falls, ``row_ready``, ``verdict_valid`` and ``core_rst_n_out`` fall on the first rising core clock edge after it (on the second if the lock falls within that edge's setup window), the lanes and the top's core logic are in reset from the edge after that, and no release completes while the lock is low, however close to its end the release was. The PLL keeps its clock running for at least eight core cycles after its lock falls, and its lock low for at least three core cycles (*PLL integration*, section "Lock, reset and scan"), so all of this happens before the clock stops, and the domain is in reset from the first edge when the clock returns.

The decoders and the writer run on ``core_clk_out``, and must drop their batch when ``core_rst_n_out`` falls. The rising edge of ``core_clk_out`` leaves its pin within 30 ps of the mean clock arrival at the row and verdict port registers at every corner, and the chip's own timing must meet the conditions on the outside insertion delay that *Timing constraints* gives under "Forwarded clock".

PLL control
-----------

The ``pll_*`` inputs are captured on the rising edge of ``ref_clk`` and drive the PLL's pins from flip-flops on the falling edge, so each change reaches the PLL half a reference period after the capturing edge. The PLL's lock is synchronized into the reference domain for ``pll_locked`` and into the core domain for the reset, which it also holds as it comes. The PLL model starts its clock half a core period after the second rising reference edge after its enable pin rises, raises lock on the 16th rising reference edge after the enable pin rises (the 14th after the clock starts), and drops lock at once when its enable falls, then stops its clock low after eight more rising edges, or nine when the enable falls while its clock is low. ``pll_locked`` follows the PLL's lock within three reference cycles. ``scan_mode``, and with it the PLL's ``bypass`` pin, may change only while the core domain is in reset and the PLL is disabled, because a switch between running clocks can leave a short pulse on the core clock.

The PLL macro ``bfp_pll`` (instance ``u_pll``) has these pins, all on its north side:

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Function
   * - ``ref_clk``
     - in
     - reference clock
   * - ``byp_clk``
     - in
     - bypass clock (``scan_clk``)
   * - ``bypass``
     - in
     - 1 selects ``byp_clk`` for ``clk_out`` (``scan_mode``)
   * - ``enable``
     - in
     - PLL enable, from a falling-edge register
   * - ``bandwidth[1:0]``
     - in
     - loop bandwidth, from falling-edge registers
   * - ``trim[3:0]``
     - in
     - charge-pump trim, from falling-edge registers
   * - ``clk_out``
     - out
     - core clock
   * - ``lock``
     - out
     - asynchronous lock indicator

Bus stations
------------

``bus_out_data`` and ``bus_out_sideband`` are ``bus_in_data`` and ``bus_in_sideband`` delayed by exactly two ``fab_clk`` cycles, through station 1 and station 2. The stations are never stalled and never clock-gated.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top, synchronous, active low
   * - ``row_valid``
     - in
     - 1
     - a row arrives
   * - ``row_key0``, ``row_key1``
     - in
     - 64 each
     - key columns 0 and 1
   * - ``row_tag``
     - in
     - 8
     - reorder buffer index
   * - ``row_sampled``
     - in
     - 1
     - the row is sampled
   * - ``row_enable``
     - in
     - F
     - enable vector for the row
   * - ``row_credit``
     - out
     - 1
     - one row queue entry was freed
   * - ``result_valid``
     - out
     - 1
     - a finished row
   * - ``result_tag``
     - out
     - 8
     - its tag
   * - ``result_pass``
     - out
     - 1
     - its keep bit
   * - ``result_sampled``
     - out
     - 1
     - the row was sampled
   * - ``result_filter_pass``
     - out
     - F
     - for a sampled row, bit f is 1 when pushed filter f passed; 0 otherwise
   * - ``cfg_valid``
     - in
     - 1
     - a configuration entry arrives
   * - ``cfg_opcode``
     - in
     - 3
     - the top opcode's low three bits (1 to 5)
   * - ``cfg_address``
     - in
     - 11
     - ``{bank, word}`` for ``WRITE_WORD``, slot in bits [3:0] otherwise
   * - ``cfg_data``
     - in
     - 64
     - the payload data
   * - ``cfg_credit``
     - out
     - 1
     - one configuration entry has taken effect
   * - ``order_valid``
     - in
     - 1
     - a new order arrives
   * - ``order_rank``
     - in
     - 4F
     - bits [4r+3:4r] hold the slot probed at rank r
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - test controls, buffered from the top's pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - lane chains

Every functional lane port is registered next to its pin inside the lane. ``clk``, ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered.

A lane accepts at most one row and one configuration entry a cycle. The top starts with ``ROW_QUEUE_DEPTH`` (8) row credits and ``CFG_QUEUE_DEPTH`` (4) configuration credits for each lane, spends one for each row or entry sent, and gets one back for each cycle in which the lane's ``row_credit`` or ``cfg_credit`` is 1. A row or entry must never arrive at a full queue, and an assertion in the lane checks this. Configuration entries arrive only while the lane holds no row. The lane returns ``cfg_credit`` only after the entry's write has taken effect, so a probe issued after the credit sees the new value.

A lane sends at most one result a cycle. A finished sampled row goes ahead of finished ordinary rows. Results leave in any order; the tag identifies the row. ``result_pass`` is the keep bit of the row under its ``row_enable``. For a sampled row, the lane probes every pushed filter and reports each pushed filter's result in ``result_filter_pass``.

Selectivity loop
----------------

The selectivity loop runs from the cycle in which a window's last sampled result is registered in its lane's result register to the cycle in which the first probe chosen under the new order has its address in a bank unit's address register, in every lane that has a row waiting. It is at most 14 cycles, measured with the lane's result queue full.
