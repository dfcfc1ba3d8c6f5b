Ditchling-BFP plan
==================

Ditchling-BFP is the Bloom filter prober of the scan offload chip. It sits between the scan decoders and the selection-vector writer, takes up to two rows a cycle, probes each row against the pushed filters and returns one keep bit a row, in row order. Each row carries two 64-bit key columns. Four identical probe lanes do the probing, and each lane keeps a full 128 Kbit copy of the filters in eight 256x64 SRAMs, one hash partition a bank. The top spine deals rows to the lanes, puts the verdicts back in order, and keeps the statistics that reorder the filters and switch off the ones that reject too little. It also carries the fabric's 544-bit bus from the north edge to the south edge through two stations. The PLL that makes the 1.125 GHz core clock is placed at the south end of the spine.

The block is taken to sign-off in ASAP7 with OpenROAD-flow-scripts, at about 104,000 cells and 32 SRAMs. What is seen at the ports and in the configuration registers is given in *Ditchling-BFP interface*, and is not repeated here.

The areas, track counts and timing figures below are worked out from the requirements and the kit's LEF and Liberty files. Figures marked "planned" are the arithmetic made before any run. Where a run has since measured a figure, the text under the table gives it and names the run.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - top
     - ``bfp_top``
     - one
   * - probe lane (hardened)
     - ``bfp_lane``
     - ``u_lane_nw`` and ``u_lane_sw`` at R0, ``u_lane_ne`` and ``u_lane_se`` at MY
   * - PLL (black box)
     - ``bfp_pll``
     - ``u_pll``, a macro at the top
   * - filter bank SRAM
     - ``fakeram_256x64`` inside ``bfp_bank_ram``
     - eight in each lane

Lanes are numbered 0 (NW), 1 (NE), 2 (SW) and 3 (SE). The lane is instantiated with no parameter override, so every constant lives in the package ``bfp_pkg``. The one sizing parameter is ``FILTER_SLOTS``. It is 7. It was set once, after the first synthesis, within the accepted range of 6 to 12, to bring the total nearest 104,000 cells. Throughput does not depend on it. SRAMs, clock gates and synchronizers are only ever used through the wrappers ``bfp_bank_ram``, ``bfp_clock_gate`` (an ICG with its test enable) and ``bfp_sync``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``core_clk``
     - ``u_pll/clk_out`` (port ``clk`` of ``bfp_lane``)
     - 888.8 ps
     - lanes, distributor, reorder buffer, statistics, configuration
   * - ``ref_clk``
     - port ``ref_clk``, south edge
     - 8 ns
     - PLL control registers
   * - ``fab_clk``
     - port ``fab_clk``, north edge
     - 1 ns
     - the two bus stations
   * - ``scan_clk``
     - port ``scan_clk``, south edge, through the PLL bypass
     - 10 ns
     - the core domain while shifting

The core, reference and fabric clocks are asynchronous to each other. Only the PLL lock and the resets cross between them, and the bus never meets core logic.

There are two modes. In ``func`` both ``scan_mode`` and ``scan_en`` are 0. In ``scan`` both are 1, the PLL passes ``scan_clk`` to ``clk_out``, and the tester drives ``ref_clk`` and ``fab_clk`` at 10 ns as well.

``rst_n``, ``ref_rst_n`` and ``fab_rst_n`` are asynchronous. Each is synchronized in its own domain by ``bfp_sync`` and then used as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The core reset is also held while the PLL lock is low and for 16 core cycles after lock. The lock enters the core domain through a ``bfp_sync`` as well, and also gates the release as it comes, unsynchronized, so that a lock loss holds the reset before any clock edge while every flop stays a scan flop. The PLL keeps its clock running for eight core cycles after its lock falls, and the lock low for at least three, so the rest of the domain takes the reset in before the clock stops (*PLL integration*, section "Lock, reset and scan"). The top sends each lane a registered copy of it through equal pipelines, so all lanes leave reset in the same cycle, and ``core_rst_n_out`` takes it out on the west edge to the decoders and the writer. Every ``bfp_clock_gate`` but the SRAM gates ORs its domain's reset into its enable. Without that, gated flops would never see the synchronous reset. The SRAM gates have their reset input tied off, so they open only for an access (section "Power grid and IR drop"). Minimum reset lengths and what each reset does alone are in *Ditchling-BFP interface*, section "Resets".

Probe lane
----------

A lane accepts at most one row a cycle and returns results out of order, tagged with the row's reorder buffer index. Rows and configuration entries come in on credits rather than on a ready, because a registered ready on both sides of the boundary would let two more rows arrive at a full queue. The row queue holds 8 entries and the configuration queue 4, both deeper than the credit round trip of about five cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - input
     - Port registers and the row queue, which returns ``row_credit`` as an entry leaves.
   * - hash
     - A fixed H3 matrix (64 to 32 bits) hashes each key column once. Filter f takes the column it was set up for and XORs in H3 of its seed, computed once when the seed is written. Because H3 is linear, this equals H3(key XOR seed). The 32 bits give the bank, the word and three bit positions in one 64-bit word.
   * - row slots
     - Sixteen row contexts hold the tag, both column hashes, the row's enable vector, the mask of filters tested so far, the sampled flag and, for a sampled row, the result of each filter.
   * - next filter
     - An ordinary row asks for the first filter in the current order that is enabled for it and not yet tested. A sampled row asks for every pushed filter, with no early exit.
   * - bank grant
     - Requests wait in request slots. Each cycle the grant picks up to two requests for different banks, one for each probe port, by rotating priority, and clears the granted slots in the same cycle.
   * - bank unit
     - One beside each SRAM, with the address register, the SRAM and its clock gate, the read-data register and the bit test (three 64-to-1 selects and an AND). It returns one pass bit to the row slot.
   * - result
     - A failed probe ends an ordinary row with keep 0. A row that passes every filter enabled for it, or has none enabled, leaves with keep 1. Finished rows leave through a result queue, one a cycle. A finished sampled row overtakes the queue, because the selectivity loop counts from it.

A probe step takes about five cycles from request to result. The bank grant is the hardest unit, and we write it first. After an order change, the first request chosen under the new order wins the next grant for its bank, ahead of requests that were already waiting. Without this rule a run of equal keys that all land in one bank would hold the new order behind about ten old requests and stretch the loop to about 21 cycles.

Configuration writes use the bank ports, and they arrive only while the lane holds no row. A lane returns ``cfg_credit`` only once the write has taken effect, so the first probe after the credit sees the new value.

Every functional lane port is registered next to its pin inside the lane, and the top registers its side next to the pins too. Each crossing is then one flop-to-flop wire. ``clk`` and the test ports are not registered. A registered scan enable would sit in a chain and shift with it, so ``scan_en`` and ``scan_mode`` are buffered nets from the south pins, timed in mode ``scan`` only.

Top units
---------

The row and verdict port registers sit at the west pins. A skid buffer there lets ``row_ready`` come from a register, and a second stage sits at the distributor.

The distributor gives each row its 8-bit tag in order, marks every 64th row as sampled and attaches the enable vector in force for that row. It deals up to two rows a cycle to two different lanes that hold a credit, those with the fewest rows outstanding first. With each row's reorder buffer entry it stores an end-of-beat bit, set on row 1 and on row 0 of a one-row beat.

The reorder buffer has 256 entries, one a row. The four result ports write it by tag, and it is read in order, one verdict beat at a time, with one or two rows a beat by the end-of-beat bit. When it is full, dealing stops.

A configuration beat stops the dealing until every dealt row's result has reached the reorder buffer and any sort has ended. It is then broadcast to the four lanes on their configuration credits, and dealing resumes only when every lane has returned every configuration credit.

The statistics count the sampled results in windows of W samples. Each pushed filter has two pass counters, chosen by the parity of the window number, because results return out of order and the next window's first samples can arrive before this window's last. When a window's last result arrives, the counts are sorted with the lowest pass count first and ties by slot, and filters whose count exceeds T are disabled. The order goes to every lane at once. The new enable vector applies from the row 512 after the window's last sampled row, and the distributor waits at that row if the vector is late. That due row is a sampled row plus eight sample intervals, so its low six bits are always 0 and the distributor keeps only its upper bits. W is at least 8, so windows close at least 512 rows apart and at most one vector is ever scheduled. Verdicts depend on the input stream alone, which lets the reference model be untimed. A push, a clear, or a write of W or T restarts the window and cancels the scheduled vector (a write of W below 8 is ignored). Push and clear also put the pushed mask in force from the next row, while a write of W or T leaves the enable vector and the order as they are.

The two bus stations are registers of all 544 bits on ``fab_clk``. Station 1 is placed near the north pins and station 2 just north of the PLL. A fabric reset clears the sideband bits, and the data bits have no reset. The stations are not clock-gated, because the bus has no idle qualifier that we own.

The PLL control registers capture the ``pll_*`` inputs on ``ref_clk`` and drive the PLL's control pins from falling-edge flops. Each change then reaches the PLL half a reference period from its sampling edge, far outside the 150 ps setup and hold window. The lock is synchronized into the reference domain for ``pll_locked``, and in the core domain it clears the lock synchronizer of the reset.

``bfp_pll`` is 30 x 24 um with its signal pins on its north side on M5. Its LEF blocks M1 to M6 over the whole body and M7 except its own VDD and VSS stripes, which are fed by their own M8 and M9 straps. Its Liberty has SS, TT and FF views with the 150 ps window on every control pin, a combinational arc from ``byp_clk`` to ``clk_out`` and no arc on ``lock``. The views and the model are written from the PLL figures in the requirements and are committed with the design.

Floorplan
---------

The NW and SW lanes stand at R0 with their pins facing east, and the NE and SE lanes at MY with their pins facing west, so all four face the spine. The spine runs north to south between them. From north to south it holds the bus input pins and station 1, the statistics and sort, then the configuration decode, distributor and reorder buffer at mid-height facing the lane pins, then station 2, the PLL control registers and the PLL. A 12 um plain channel separates the north and south lanes on each side. An 8 um strip along the west edge holds the row and verdict pins and their port registers, which reach the spine through the west channel.

In each lane (seen at R0) the eight SRAMs stand in two columns of four along the west edge, facing each other across a bank channel that holds the eight bank units. The outer column is at MY and the inner at R0, so the SRAM pins of both columns face the channel. Hash, row slots, grant and configuration are placed between the inner column and the pin edge. SRAM obstructions cover M1 to M4 only, so lane wires may cross them on M5 and M6.

Lanes route signals and power on M1 to M6. The top routes signals on M1 to M7 and keeps M8 and M9 for power. The top can therefore cross a lane only on M7, which runs north to south, so every east-west top wire goes through a channel or the spine.

Lane outline
~~~~~~~~~~~~

Starting utilization is the area of the synthesized netlist's standard cells, taps and SRAMs over the core area, on the floorplan before scan, clock tree and repair. The plan is 52%, and the project's own floorplan check measures it.

We take a mean cell area of 0.14 um² for the planned netlist. That is about one scan flop (``SDFHx1``, 0.36 um²) in five cells, with gates of 0.06 to 0.13 um² for the rest. The SRAM size is from the fakeram LEF. Taps follow the platform's 25 um tap distance, with end cells at both ends of the two row segments of each row (bank channel and logic).

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Figure
     - Source
   * - SRAMs
     - 8 x 16.72 um x 42 um
     - 5,618 um²
     - fakeram LEF
   * - standard cells
     - 22,000 x 0.14 um²
     - 3,080 um²
     - planned
   * - taps and end cells
     - 652 rows x 6 x 0.029 um²
     - 114 um²
     - planned
   * - total at start
     - sum of the above
     - 8,812 um²
     - planned
   * - core area at 52%
     - 8,812 / 0.52
     - 16,946 um²
     - planned
   * - height
     - 4 x 42 um SRAMs plus 4 um above and below
     - 176 um
     - planned
   * - width
     - 16,946 / 176, rounded
     - 96 um
     - planned
   * - bank channel
     - bank units and SRAM hold buffers at about 50%
     - 8 um
     - planned
   * - utilization at 96 x 176 um
     - 8,812 / 16,896
     - 52.2%
     - planned

The height is set by the SRAM columns, so a larger netlist widens the lane. Every 1,000 cells more add about 1.5 um of width. Since release 1.2 the width stays at release 1.1's 100.332 um, because the outline was fixed at RTL freeze. The release 1.2 netlist is 1% larger (3,150 against 3,119 um² of cells after synthesis), so it starts at 52.2%, and at 52% it would have made the die 17,149 um², over the goal of 17,110 um².

The first synthesis at 7 slots gave 22,474 cells (20,825 without buffers and ties), and the floorplan script made the core 100.386 x 168.210 um inside a die of 100.386 x 169.290 um, at a measured starting utilization of 51.9%. The height was four SRAMs with no gap, and the bank channel came out at 16.2 um, because rows narrower than 14 um get no taps (runs ``bfp_lane_place_2`` and ``bfp_lane_place_3``).

The first routed lane had M4 spacing markers between each SRAM and the ``rd_out[0]`` wire of the SRAM below it, whose pin sits 48 nm above that SRAM's south edge (run ``bfp_lane_route_1``). The SRAMs of a column now stand one row pitch apart: each SRAM starts on a row, 42.39 um (157 rows) above the one below, which leaves a 0.39 um gap. The core is 627 rows, 169.290 um, and the die 100.116 x 170.370 um (17,057 um²) at a starting utilization of 52.0% (run ``bfp_lane_route_2``).

Die outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Figure
     - Source
   * - width
     - 8 (west strip) + 96 + 76 (spine) + 96
     - 276 um
     - planned
   * - height
     - 2 + 176 + 12 (mid channel) + 176 + 2
     - 368 um
     - planned
   * - aspect
     - 368 / 276
     - 1.33
     - planned
   * - spine width allowed by the aspect
     - 368 / 1.4 - 200 to 368 / 1.3 - 200
     - 63 to 83 um
     - planned
   * - spine width needed at the PLL
     - 30 (PLL) + 2 x 5 (halo) + 2 x 18 (bus passages)
     - 76 um
     - planned
   * - top cells in the spine
     - 16,000 x 0.14 um² over 76 x 364 um
     - 2,240 um², about 8%
     - planned

The first placement of the top came out at 290.898 x 378.810 um (aspect 1.302) with a spine of 82.080 um and an 11.958 um mid channel (run ``bfp_top_place_1``). With the lane's gap between SRAMs (above) the die is 290.358 x 378.000 um, 109,755 um², aspect 1.302, with the same spine and an 11.838 um mid channel (run ``bfp_top_route_1``). The spine is set by the south edge, where the 272 bus outputs on each side, the control pins and the PLL must fit side by side, and two 14.2 um strips at the north and south edges bring the aspect up to 1.3.

The spine is wide for its cells, because its width is set by the bus passing the PLL. The 2 um bands along the north and south edges keep the lanes off the die edge. With a 76 um spine the die stays within the aspect for lanes up to 99 um wide. A lane that comes out wider would push the aspect below 1.3, and would be made taller instead, with room between its SRAMs.

The PLL body is centred on the spine at x = 142 um, from x = 127 to 157 um and y = 7 to 31 um, and its 5 um halo reaches from the south band to y = 36 um. Nothing is routed over the body on M1 to M7. The 18 um passages on either side of the halo carry the bus and the south pins.

Pin budgets
~~~~~~~~~~~

Pins on a north or south edge use the vertical layers, and pins on an east or west edge the horizontal ones. From the ASAP7 technology LEF the pitches are 0.048 um on M4 and M5 and 0.064 um on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span and layers
     - Tracks
     - Use
   * - west (row and verdict)
     - 288 + 1 + 1 + 1 + 1 + 2 + 2 = 296
     - 368 um of edge, M4 and M6
     - 7,666 + 5,750
     - 2%
   * - west channel, strip to spine
     - about 296 nets
     - 12 um, M4 and M6
     - 250 + 187
     - 68%
   * - north (bus in)
     - 544 + ``fab_clk`` + ``fab_rst_n`` = 546
     - 76 um of spine, M5 and M7
     - 1,583 + 1,187
     - 20%
   * - south (bus out, PLL, reset, test)
     - 544 + 10 + 1 + 47 = 602
     - 2 x 18 um beside the PLL halo, M5 and M7
     - 750 + 562
     - 46%
   * - lane pin edge
     - 291
     - 176 um, M4 and M6
     - 3,666 + 2,750
     - 5%

The west pins are 288 bits of ``row_data``, ``row_valid``, ``row_ready``, ``verdict_valid``, ``verdict_ready``, two bits of ``verdict_data``, ``core_clk_out`` and ``core_rst_n_out``. They are placed on M4 in a span centred on the west channel, because every one of them has to pass through that channel to the spine. The channel is the tightest passage on the die. Its 68% leaves room for supply straps but little for detours, and the first placement must show its congestion.

The south pins are the 544 bus outputs, 10 PLL control and reference pins (``ref_clk``, ``ref_rst_n``, ``pll_enable``, two ``pll_bandwidth``, four ``pll_trim``, ``pll_locked``), ``rst_n``, and 47 test pins (``scan_clk``, ``scan_mode``, ``scan_en``, 22 ``scan_in``, 22 ``scan_out``). They can only sit beside the PLL, because the southern lanes close M1 to M6 and the top has no east-west layer over them. Each passage carries about 301 pins and the 272 bus bits that end at them, on 656 tracks. ``ref_clk`` is placed nearest the PLL.

At ``FILTER_SLOTS`` = 7 the lane has these ports:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
   * - clock and reset
     - ``clk``, ``rst_n``
     - 2
   * - row in
     - ``row_valid``, ``row_key0``, ``row_key1``, ``row_tag``, ``row_sampled``, ``row_enable``, ``row_credit``
     - 1 + 64 + 64 + 8 + 1 + 7 + 1 = 146
   * - result out
     - ``result_valid``, ``result_tag``, ``result_pass``, ``result_sampled``, ``result_filter_pass``
     - 1 + 8 + 1 + 1 + 7 = 18
   * - configuration in
     - ``cfg_valid``, ``cfg_opcode``, ``cfg_address``, ``cfg_data``, ``cfg_credit``
     - 1 + 3 + 11 + 64 + 1 = 80
   * - order in
     - ``order_valid``, ``order_rank``
     - 1 + 28 = 29
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1 + 1 + 4 + 4 = 10
   * - total
     -
     - 285

Each slot adds six pins, so the total is 243 + 6F, 315 at 12 slots. The lane pins are centred on the middle of the pin edge, opposite the distributor and reorder buffer, one every 0.192 um (four M4 tracks), alternately on M4 and M6, and an M6 place under an M6 strap is skipped.

Timing budgets
--------------

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF. Every SDC carries 5% OCV derates, and 10% on the SRAMs because the fakeram has only a typical view. Setup uncertainty is 3% of each period, PLL jitter included, and hold uncertainty is 8 ps.

Register to register
~~~~~~~~~~~~~~~~~~~~

The flop figures are those of ``SDFHx1`` LVT in the SS Liberty at about 40 ps clock slew and 4 fF load. The clock allowances are our own planning margins for the part of the tree that two registers do not share.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - core period
     - 888.8
   * - setup uncertainty (3%)
     - -26.7
   * - clock-to-output, 85 ps with 5% derate
     - -89.3
   * - flop setup
     - -30
   * - clock OCV on about 150 ps of unshared tree (10%)
     - -15
   * - local skew allowance
     - -20
   * - left for logic and wire, derated
     - 707.8
   * - left for logic and wire at SS, before the 5% derate
     - 674

The SRAM read path
~~~~~~~~~~~~~~~~~~

The fakeram Liberty gives a clock-to-output of 218 ps and a setup and hold of 50 ps on every input, as flat tables at one typical corner. With the 10% derate these become 240 ps and 55 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic
     - Left for wire and buffers
   * - address register to SRAM input
     - 888.8 - 26.7 - 89.3 - 55 - 15 - 20
     - 683 ps
   * - SRAM output to read-data register
     - 888.8 - 26.7 - 240 - 30 - 15 - 20
     - 557 ps

Both paths are short wires across the bank channel, so they close easily. The bit test has its own cycle after the read-data register. The real difficulty is hold. Each SRAM input needs 50 ps plus 8 ps after the clock, and a flop's clock-to-output at FF is well below that, so every one of the 74 inputs a bank gets hold buffers. The bank channel is sized for about five buffers an input. Figures that rest on the fakeram's typical view are estimates.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Left inside, after 3% uncertainty
   * - row and verdict (``core_clk``)
     - 355 ps
     - 507 ps
   * - bus (``fab_clk``)
     - 500 ps
     - 470 ps
   * - ``pll_*`` (``ref_clk``)
     - 40% of 8 ns, 3.2 ns
     - 4.56 ns
   * - every other port
     - 30% of its clock's period
     - 67% of the period
   * - lane ports, in the lane's own configuration
     - 50% of 888.8 ps each way, 444.4 ps
     - 417.7 ps

The row and verdict registers sit in the west strip within a few microns of their pins, so their 507 ps holds mostly the input buffer and the hold fix against the 0 ps minimum. ``core_clk_out`` leaves from the clock tap at mid-height through the west channel, and its arrival is constrained against the mean arrival at these port registers. The constraints document gives the range of external insertion delay for which the 0 ps and 355 ps budgets hold, and both ends are checked.

The lane budgets split a crossing in two halves, and flat timing across both levels judges the sum. Their figures stay in the lane's own configuration and are not among the locked limits.

The ``pll_*`` inputs are captured on the rising edge of ``ref_clk``, and the PLL sees them from falling-edge flops, 4 ns later. With the PLL's 150 ps window and 240 ps of uncertainty, more than 3 ns is left on both sides of that window.

Long wires
~~~~~~~~~~

Two single-cycle wires could not be checked from the plan: station 1 to station 2 (about 320 um at 1 GHz) and the statistics block to the southern lanes' order pins (about 190 um at 1.125 GHz). Both get a full cycle with repeaters on M5 or M7, and the first placement must show that they close. The design review table keeps them open until then.

Selectivity loop
----------------

The loop is counted from the cycle a window's last sampled result is registered in its lane to the cycle the first probe chosen under the new order has its address in a bank unit's address register, in every lane with a row waiting. It must take at most 14 cycles, with the lane's result queue full and with every row context waiting on one bank.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - lane result register to the lane's output register, ahead of the result queue
     - 1
   * - top register beside the lane pins
     - 1
   * - window counters updated and window closed
     - 1
   * - sort and disable, two compare-exchange layers a cycle (3 cycles at 8 slots, 4 at 12)
     - 3 to 4
   * - order register at the top, driving the lane pins
     - 1
   * - lane input register, which is the lane's order register
     - 1
   * - next filter chosen under the new order, request slot written
     - 1
   * - grant, and the bank unit's address register
     - 2
   * - total
     - 11 to 12

The last row holds only because the first request under the new order wins the next grant for its bank. Under plain rotating priority it could wait behind every old request for that bank.

Throughput
----------

At two rows a cycle each lane gets half a row a cycle. With four enabled filters of 50% pass rate an ordinary row needs 1 + 0.5 + 0.25 + 0.125 = 1.875 probes, and a sampled row (one in 64) needs four. A row then takes (63 x 1.875 + 4) / 64 = 1.91 probes on average, so a lane needs 0.96 probes a cycle from its two ports. At full rate the 256-entry reorder buffer covers 128 cycles of lane latency. The workload run measures the rate and prints ``FIGURE rows_per_cycle``, and the goal ``bench_rows_per_cycle`` is at least 2.0.

Power grid and IR drop
----------------------

Each lane has M1 and M2 rails, M5 and M6 straps and M6 supply pins, and its SRAMs' M4 supply pins are reached from the M5 straps. The top has rails and M5 and M6 straps in the spine and channels, M7 straps across the whole die that land on the lanes' M6 pins, and an M8 and M9 mesh whose M9 straps are the block's supply pins. The PLL gets its own M8 and M9 straps down to its M7 pins.

The requirements allow 2.5% of static drop on each rail. We give 1.0% to the lane grid and 1.5% to the top grid, because a lane's drop adds to the top's drop at its pins. The drop at the PLL pins must stay within 1%, which the project's own check reads from the top run's voltage files.

Each SRAM counts at 2.5 mW and the PLL at 3 mW. The SRAMs alone put 20 mW in each lane and 80 mW in the four, which is most of the load the top grid carries. The SRAM's Liberty adds 1.345 pJ on each edge of its clock pin, whatever the chip enable, which is 3.0 mW a bank at 1.125 GHz on an ungated clock. The workload enables a bank's SRAM in 10.5% to 11.4% of its cycles, so each SRAM is clocked through a clock gate of its own that is open only in the cycles that read or write it. The gate drives the SRAM's clock pin alone, at the x4 drive, because an ICGx1 gives about 360 ps of edge into the pin at SS. Unlike every other gate it stays shut in reset, because the SRAM has no reset to see, and opened in reset it would spend 0.9 mW a lane in the workload's reset cycles (3.8% of them). At release 1.1, without those gates, the SRAM clock pins were 24.0 mW of the lane's 51.80 mW (*Power at release 1.1*, in the run records). In the top IR run every ``bfp_lane`` is therefore loaded with its measured total power from its own run, SRAMs included, at its M6 supply pins. The run fails if any of the four lanes has no load.

Clock trees
-----------

``core_clk`` leaves ``u_pll/clk_out`` on a trunk up the spine centre to a tap at mid-height, in the middle of the mid channel. From the tap, one buffer at each row's pin height drives the two lane ``clk`` pins of that row, so the four lanes are reached through equal paths. A delay line beside the tap carries the top's registers on until they sit at the lanes' own insertion delay over their pins, which the lane's view stage writes beside each view. The ungated registers hang on one root taken from the line, and each clock gate sits at the centre of its registers with a branch of its own from the line, so gated and ungated groups share the trunk and the line up to their tap. No delay buffer sits ahead of a gate. Flat timing is the judge of the balance. ``core_clk_out`` leaves from the trunk or line stage whose edge at the west pin comes nearest its aim, through the west channel. The trunk, the row buffers and the line are placed by ``flow/bfp_top/clock_trunk.tcl`` ahead of the tree builder, which builds only the trees below the roots (record ``runs/bfp_top_trees_1.rst``).

``fab_clk`` runs from its north pin on a trunk down the spine to station 2, just north of the PLL, and on a short delay line to station 1 under the north pins. Station 1 is clocked 70 ps before station 2, each 35 ps from the fabric mean, which the port-register window allows and which the bus inputs' hold takes as margin. The fabric reset synchronizer has a root of its own at the fabric mean, so that it is the bus budgets' reference register. Station 2 cannot move north, because its output path would then cross the spine inside the 500 ps output budget. ``ref_clk`` stays in the PLL corner. Inside each lane the SRAM clock pins hang on the register tree rather than on a separate macro tree, so that the SRAMs and the flops around them are clocked together. Each SRAM's clock gate is a sink of the tree like the other gates, and drives the SRAM's 25 fF clock pin alone. The address and read-data registers beside it sit behind gates of their own, with the builder's buffers below them, so the SRAM's clock and theirs differ by about those buffers and the SRAM gate's own delay. Hold repair on the SRAM inputs takes up the difference. A lane port register that the lane's tree leaves more than 30 ps ahead of the mean at the slow corner gets a delay buffer on its clock pin, since the tree builder does not know the port-register window.

Scan and clock gating
---------------------

Every flop is a scan flop. The swap to ``SDFH`` (``SDFL`` for the falling-edge PLL control flops) is done by an odb script, because ``scan_replace`` fails on ASAP7, and chains are stitched in placement order. Each chain stays in one domain and one level, holds at most 1,500 flops and never ends on a synchronizer's first stage. In the reference chain the falling-edge flops come first, to avoid a shift race with the rising-edge flops behind them. Clock gates are ``bfp_clock_gate`` cells with their test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops
   * - 0 to 15, four a lane
     - core, inside the lanes
     - at most 1,500 each
   * - 16 to 19
     - core, top
     - at most 1,500 each
   * - 20
     - fabric
     - 1,088 station flops and the reset synchronizer
   * - 21
     - reference
     - the PLL control registers and synchronizers

That gives 22 ``scan_in`` and 22 ``scan_out`` ports. The longest chain shifts in 15 us at 100 MHz.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry spare cells, so that a logic change after the base layers are released can be made in metal and via layers alone. We size them at about 1% of each level's synthesized cells and place them in clusters of 20. Every cluster holds every kind that a control-logic change uses, so a change never has to reach across the die for a missing gate. The kit has no two-input multiplexer, and an AOI21 or OAI21 with an inverter takes its place.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
   * - inverter, two drives
     - ``INVx1``, ``INVx2``
     - 2 and 1
   * - buffer, two drives
     - ``BUFx2``, ``BUFx4``
     - 1 and 1
   * - NAND2, NOR2, AND2, OR2
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2 each
   * - AOI21, OAI21, XOR2, XNOR2
     - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - tie high, tie low
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
   * - scan flop
     - ``SDFHx1`` (LVT)
     - 1

The gates are RVT like most of the logic, and the flop is LVT like the registers. The lane gets 12 clusters (240 cells against 23,129 synthesized) and the top 10 (200 against 20,255).

Changes are likeliest in the control units, so the clusters are placed from their registers. After global placement, ``flow/common/spares.tcl`` covers the registers of the lane's grant, contexts and configuration, and of the top's configuration, statistics and sort, distributor and reorder buffer, greedily with clusters. The rule is that every such register has a whole cluster, every one of its cells, within a set distance. The distance is 30 um in the lane, which takes 8 of its 12 clusters. At the top it is 45 um, because the control units spread over about 130 by 120 um of the spine and ten clusters of 20 cannot cover that at 30 um. There the cover takes 6 clusters. The cover aims 5 um inside the distance, since legalizing spreads a cluster over about 3 um and the registers move a little after global placement. The remaining clusters go to the logic farthest from any cluster, which in the lane is the banks' side. At the top they go to the core-clock registers farthest from any cluster, such as the lane ports and the reset block, because a spare flop beside the fabric stations would hang at the end of a clock branch of its own. Each cluster's gate inputs are tied to its tie-high or tie-low cell, the flop's data and scan inputs are tied low and its clock pin is on the core clock root. Gates, tie cells and tie nets are ``dont_touch``, so that repair leaves them alone. The flop is left free, since the clock tree builder stops on a ``dont_touch`` sink (ODB-0370). Spare flops stay off the scan chains, and the floorplan and scan shift checks count them apart. ``make handoff`` writes each level's spare list (instance, kind, place, unit beside it, free or used) and fails if a control register has no whole cluster within the distance.

A metal-only ECO starts from the routed top database. The patched RTL is synthesized with the base's settings, and ``scripts/eco_map.py`` compares the two netlists at every register, clock gate and macro input and every output port, with register outputs and ports as shared inputs. Random values find the points that changed, and ABC's equivalence check (``cec``) then proves every other point unchanged, so that a change which random values miss, such as a compare that differs only at equality, stops the map. For each changed register it looks for one AND2 or OR2 of the old data input and one signal of the new cone, either polarity, and proves the fit with the yosys SAT solver. ``flow/bfp_top/eco_spares.tcl`` builds each gate from the free spares of one cluster near the register (an AND2, a NAND2 with an inverter, or an inverter with a NOR2), takes the signal from the copy of its net, through buffers and inverters, that lies nearest the cluster, and routes only the touched nets again. A spare counts as free while its inputs are on its cluster's tie nets, so a later ECO never takes a used one. No cell is added, moved or resized, and no clock net may be touched. A change that needs more than one gate per register, or that changes a clock gate, a macro input or a port, is outside what the stage maps, and it stops with an error rather than guess. Release 1.3's change was tried this way on a development build and then built into the layout with the core reset's mend, so the Makefile no longer includes the ECO stage, which runs at commit 854fb77.

Verification
------------

The reference model (``model/bfp_model.py``) is untimed. It takes the row and configuration stream and gives each row's verdict, the window counts, every order and every enable vector, which the statistics rules make independent of timing.

The self-checking top-level testbench is written from *Ditchling-BFP interface* and checks every verdict beat against the model. Its runs are the workload, random beats, all-pass, configuration mid-stream, backpressure at W = 8, clear and push before the due row, resets, PLL drop and case replay. Test inputs that the project writes itself are kept in ``tests/cases`` and are read by both the model and the testbench.

The selectivity loop simulation measures the loop in every lane at 8 slots and at the chosen slot count, with the result queue full and every row context waiting on one bank.

Sign-off is the installed ``signoff`` command, configured for ``bfp_lane`` and ``bfp_top``. It covers the testbench on RTL and netlists, coverage, mutants, equivalence, crossings, timing in every mode and corner, the layout, the power grid, IR drop, DRC and LVS.

The project's own checks cover what the command does not measure:

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
   * - scan shift
     - shifts a pattern through every chain at both levels and compares it at ``scan_out``
   * - four-state reset
     - an Icarus run from unknown state in which no control output may be unknown after reset
   * - flat timing
     - reads both levels' routed netlists and parasitics in one session and times both lane orientations
   * - IR at the PLL pins
     - reads the top run's voltage files and holds the PLL's supply pins to 1%
   * - SLVT share
     - holds SLVT cells to at most 35% of cells at each level
   * - floorplan
     - holds the placed design to the utilization, keep-outs, pin sides, macro orientation, chains and routing layers of this plan
   * - core reset against a lock loss
     - an Icarus run of the core reset block that drops the PLL lock after each edge of a release and in traffic, with the PLL's clock running eight edges after the lock falls, in which the core may not leave reset nor ``core_rst_n_out`` rise with the lock low

Results are recorded with the runs that made them (README and run records).
