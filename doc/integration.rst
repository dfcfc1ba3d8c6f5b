Chip integration
================

Ditchling-BFP goes into the chip as one hardened block, ``bfp_top``, with its four probe lanes and the PLL inside. The chip team places it, connects its M9 supply straps and its ports, and times the boundary against the budgets below. ``make handoff`` writes every view under ``build/handoff`` from the routed databases, together with a ``MANIFEST`` that names each file and the run that made it. The manifest is the list of record. This note says what the files are for and gives the figures that the chip needs around them.

The figures are from release 1.4, the ``make signoff`` build of commit f440c98 from a clean checkout, run again from the top's wire ECO on at da3b0c5 (``runs/release_1_4.rst``), in which the lane's and the top's sign-off runs both read SIGNOFF PASS; where a figure moved from release 1.3 (9ef80fe, ``runs/release_1_3.rst``), the old one is given beside it. How to place and supply the PLL is in *PLL integration*.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - View
     - What the chip uses it for
     - Corner
   * - ``bfp_top/bfp_top.gds``
     - layout, lanes merged in
     - stream-in at chip assembly
     - all
   * - ``bfp_top/bfp_top.lef``
     - abstract
     - placement and routing around the block
     - all
   * - ``bfp_top/bfp_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model
     - chip timing of the ``fab_clk``, ``ref_clk`` and ``pll_*`` interfaces with the block as one cell (the core clock interface is timed from the netlist, see below)
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - ``bfp_top/bfp_top.v``
     - netlist
     - chip netlist, gate-level simulation, LVS and flat timing
     - all
   * - ``bfp_top/bfp_top.spef``
     - parasitics
     - flat timing with the netlist
     - one set of RC rules for every corner
   * - ``bfp_top/bfp_top_func.sdc``, ``bfp_top_scan.sdc``
     - constraints by mode, as sign-off reads them
     - the block's clocks, port budgets and exceptions
     - every corner
   * - ``bfp_lane/bfp_lane.lef``
     - partition abstract
     - a lane kept as a macro, for hierarchical LVS or a lane ECO
     - all
   * - ``bfp_lane/bfp_lane_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of one lane
     - timing the top with the lanes as cells, as our top sign-off does
     - SS, TT, FF
   * - ``bfp_lane/bfp_lane.gds``, ``bfp_lane.v``, ``bfp_lane.spef``
     - layout, netlist and parasitics of one lane
     - flat timing across both levels, in both orientations
     - all
   * - ``bfp_lane/bfp_lane_func.sdc``, ``bfp_lane_scan.sdc``, ``bfp_lane_budgets.csv``
     - constraints and port budgets of one lane
     - the lane's own budgets, 444.4 ps each way in mode ``func`` and 5000 ps in mode ``scan``
     - every corner
   * - ``bfp_pll/bfp_pll.lef``
     - PLL abstract
     - the PLL's pins, supply stripes and obstructions
     - all
   * - ``bfp_pll/bfp_pll_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - PLL timing and power
     - the control window, the bypass arc and the 3 mW
     - SS, TT, FF
   * - ``bfp_pll/bfp_pll_model.sv``
     - behavioral model
     - chip simulation, as the module behind ``u_pll``
     - none
   * - ``bfp_pll/bfp_top_budgets.csv``, ``bfp_pll_window.csv``
     - budgets
     - the top's port budgets by edge, and the PLL control window
     - every corner

Note that ``bfp_pll`` and ``fakeram_256x64`` are empty cells in the top's GDS of the release build (read with KLayout), since we have their abstracts only. The chip must stream in the PLL's and the SRAM's own layout under these cell names. Our DRC and LVS saw their LEF pins and nothing inside.

Outline and pins
----------------

The die is 290.790 x 378.810 um (110,154 um², aspect 1.303) with its origin at the south-west corner, from the top floorplan check on the release build's final database (release 1.0: 290.898 um wide, since its lane was 0.054 um wider). The lanes are 100.332 x 170.370 um and stand at R0 at (8.046, 13.056) and (8.046, 195.264) and at MY at (190.458, 13.056) and (190.458, 195.264). The PLL is at R0 at (134.412, 13.056) and is 30 x 24 um. The pins below are where release 1.0 had them. The top's floorplan script (``flow/bfp_top/floorplan.py``) puts every signal pin on the die edge, in these groups (the same check):

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layers
     - Span (um)
     - Pins
   * - row stream, verdicts, ``core_clk_out``, ``core_rst_n_out``
     - west
     - M4, M6
     - y 174.544 to 204.880, ``core_clk_out`` in the middle at 189.516
     - 296
   * - bus in, ``fab_clk``, ``fab_rst_n``
     - north
     - M5, M7
     - x 109.452 to 130.064 and 168.924 to 189.456, with ``fab_clk`` and ``fab_rst_n`` at 149.484 and 149.520
     - 546
   * - bus out
     - south
     - M5, M7
     - x 109.452 to 130.064 and 168.924 to 189.456
     - 544
   * - ``ref_clk``, ``ref_rst_n``, ``pll_*``, ``scan_in``
     - south, west of the PLL
     - M5, M7
     - x 130.476 to 133.392
     - 32
   * - ``rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_out``
     - south, east of the PLL
     - M5, M7
     - x 165.468 to 167.184
     - 26

The supply pins are 14 M9 straps a rail, 1.6 um wide, across the full height at a 21.6 um pitch. The VDD straps are centred at x = 7.2 + 21.6k um and the VSS straps 3.2 um west of them (k = 0 to 13). The straps reach 9 nm past the north and south die edges, so the layout's bounding box is 9 nm larger than the die at both ends. The block uses M1 to M7 for signals and M8 and M9 for power.

Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Rate
     - Use
   * - ``ref_clk``
     - in
     - south
     - 125 MHz, 100 MHz in mode ``scan``
     - PLL reference and the PLL control registers
   * - ``fab_clk``
     - in
     - north
     - 1.0 GHz, 100 MHz in mode ``scan``
     - the two bus stations only
   * - ``scan_clk``
     - in
     - south
     - 100 MHz, held low in mode ``func``
     - the core domain through the PLL bypass while ``scan_mode`` is 1
   * - ``core_clk_out``
     - out
     - west
     - 1.125 GHz, ``scan_clk`` in mode ``scan``
     - core clock of the decoders and the writer
   * - ``core_rst_n_out``
     - out
     - west
     - ``core_clk_out``
     - core reset of the decoders and the writer
   * - ``rst_n``, ``ref_rst_n``, ``fab_rst_n``
     - in
     - south, south, north
     - asynchronous
     - resets of the core, reference and fabric domains

The core, reference and fabric clocks are asynchronous to each other, and only the resets and the PLL lock cross between them inside. The core clock is made by the PLL from ``ref_clk``, so the chip sees it only as ``core_clk_out``. ``core_rst_n_out`` falls when our core domain enters reset, and the decoders and the writer must drop their batch then. When the PLL's lock falls, ``core_rst_n_out`` falls on the next core clock edge, and the PLL must keep ``core_clk_out`` running for at least eight core cycles after its lock falls, and its lock low for at least three (*PLL integration*, section "Lock, reset and scan"). The minimum length of each reset and what it does alone are given in *Ditchling-BFP interface*, section "Resets".

Every budget counts from the mean clock arrival at our registers of its clock (A), not from the clock pin. Our constraints find the register nearest the mean in the layout when they are read, and the hand-off SDCs name it as the reference pin of each budget. For a chip tool that takes the budgets as plain numbers, the hand-off's read-back gives the arrival at those reference registers, one corner a session, as the ``MANIFEST`` lists it (release 1.4, in ps; ``core_clk``, ``fab_clk`` and ``ref_clk`` in mode ``func``, ``scan_clk`` in mode ``scan``):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, mode ``func``
     - 420.9
     - 323.1
     - 267.9
   * - ``scan_clk``, mode ``scan``
     - 494.3
     - 368.8
     - 300.6
   * - ``fab_clk``
     - 280.3
     - 208.2
     - 167.8
   * - ``ref_clk``
     - 99.0
     - 71.4
     - 56.8

The SDCs are written in an SS session, so each names the register that session chose, and at TT and FF the table gives the arrival at that same register. The mean over the top's 3,851 ``core_clk`` registers that flat timing reads is 420.9 ps at SS and 264.1 ps at FF (``make check-flat``; release 1.3 gave 433.0 and 273.6 ps over all the top's ``core_clk`` registers by ``make report-clock-groups``, which was not run on this build), and sign-off, which chooses the register anew at every corner, counts from one near that mean. Release 1.3 read 433.0, 331.4 and 273.6 ps for ``core_clk``, 503.6, 377.7 and 308.7 ps for ``scan_clk``, 279.4, 207.5 and 167.1 ps for ``fab_clk`` and 102.8, 75.5 and 60.9 ps for ``ref_clk``. The ``fab_clk`` reference, the fabric reset synchronizer, sits at the fabric mean with station 1 clocked ahead of station 2 by design (``make report-clock-groups``, release 1.3). Since release 1.2 the hand-off SDCs are written with the driving cells read, and each names the register that sign-off chose (the ``MANIFEST`` lists none chosen otherwise).

The rising edge of ``core_clk_out`` leaves our pin within 30 ps of A of ``core_clk`` at every corner. The release build reads -5.9 ps at SS and 12.8 ps at FF (``make check-flat``; release 1.3: 2.2 and 5.8 ps). The SDC defines the generated clock on the pin but cannot constrain this window, since the timer takes no path constraint on a clock pin. The flow therefore places the pin's buffer on the tree by the window, and our flat timing check reports it.

Our 355 ps row and verdict budgets describe the outside logic only under four conditions on L, the insertion delay from our ``core_clk_out`` pin to the decoder and writer registers. *Timing constraints*, section "Forwarded clock", gives them. With the outside tree balanced to our pin (L = 0), the decoder needs at least 30 ps of clock-to-output and wire at its fast corner, the writer needs at least 30 ps of wire plus its hold time, and each side keeps 325 ps of the 355 ps for its setup paths. Every picosecond of L helps the input hold and the output setup and costs the input setup and the output hold as much. These conditions are checked neither by our sign-off nor by our flat timing, because the outside logic is not ours. The chip team closes them in its own timing.

Port budgets
------------

These are the outside delays of ``constraints/bfp_top_func.sdc`` and the files it sources. Every minimum is 0, every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF (``constraints/bfp_common.tcl``). The reasons are given in *Timing constraints*, section "Port budgets".

.. list-table:: Mode ``func``
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Clock
     - Budget (ps)
     - Set in
   * - row stream in
     - west
     - ``row_valid``, ``row_data[287:0]``, ``verdict_ready``
     - ``core_clk``
     - 355
     - ``bfp_top_func.sdc``
   * - row stream out
     - west
     - ``row_ready``, ``verdict_valid``, ``verdict_data[1:0]``
     - ``core_clk``
     - 355
     - ``bfp_top_func.sdc``
   * - forwarded reset
     - west
     - ``core_rst_n_out``
     - ``core_clk``
     - 266.7 (30%)
     - ``bfp_top_func.sdc``
   * - forwarded clock
     - west
     - ``core_clk_out``
     - generated from ``u_pll/clk_out``
     - edge within A ± 30
     - ``bfp_top_forward.tcl`` (window measured, see above)
   * - bus in
     - north
     - ``bus_in_data[511:0]``, ``bus_in_sideband[31:0]``
     - ``fab_clk``
     - 500
     - ``bfp_top_func.sdc``
   * - fabric reset
     - north
     - ``fab_rst_n``
     - ``fab_clk``
     - 300 (30%)
     - ``bfp_top_async.tcl``
   * - bus out
     - south
     - ``bus_out_data[511:0]``, ``bus_out_sideband[31:0]``
     - ``fab_clk``
     - 500
     - ``bfp_top_func.sdc``
   * - PLL control
     - south
     - ``pll_enable``, ``pll_bandwidth[1:0]``, ``pll_trim[3:0]`` in, ``pll_locked`` out
     - ``ref_clk``
     - 3200 (40%)
     - ``bfp_top_func.sdc``
   * - reference reset
     - south
     - ``ref_rst_n``
     - ``ref_clk``
     - 2400 (30%)
     - ``bfp_top_async.tcl``
   * - core reset
     - south
     - ``rst_n``
     - ``core_clk``
     - 266.6 (30%)
     - ``bfp_top_async.tcl``
   * - scan chains 0 to 19
     - south
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``core_clk``
     - 266.7 (30%)
     - ``bfp_top_func.sdc``
   * - scan chain 20
     - south
     - ``scan_in[20]``, ``scan_out[20]``
     - ``fab_clk``
     - 300 (30%)
     - ``bfp_top_func.sdc``
   * - scan chain 21
     - south
     - ``scan_in[21]``, ``scan_out[21]``
     - ``ref_clk``
     - 2400 (30%)
     - ``bfp_top_func.sdc``
   * - test controls
     - south
     - ``scan_mode``, ``scan_en``
     - ``core_clk``
     - 266.7 (30%), constant in each mode
     - ``bfp_top_func.sdc``

The three resets enter a synchronizer each, so their hold check is dropped and the wire from the pin is bounded by ``set_max_delay`` to the latest A plus 1.3 periods of the capturing clock. Sign-off times them by this bound alone. In mode ``scan`` (``constraints/bfp_top_scan.sdc``) every data port and reset takes 3000 ps, 30% of the 10 ns shift period, against the clock of its domain. That is ``scan_clk`` for the core ports and chains 0 to 19, ``fab_clk`` for the bus and chain 20, and ``ref_clk`` for the PLL control ports and chain 21.

The PLL's ``enable``, ``bandwidth`` and ``trim`` pins need 150 ps of setup and hold against its ``ref_clk`` pin. They are driven by our falling-edge registers, so the chip sees only the 3200 ps budget of the ``pll_*`` ports.

Power
-----

On the workload of our testbench at TT and 1.125 GHz the block draws 146.84 mW in top sign-off (release 1.3: 147.03 mW), which is the figure the chip should budget for it. The four lanes take 30.40 mW each, from the lane's own sign-off run, and the top's own cells and the PLL 25.25 mW. Each SRAM counts at the specification's 2.5 mW plus what its Liberty gives on the workload, and the PLL at the 3 mW of its own Liberty view (release 1.2 counted it twice, at 6.0 mW). The SRAMs are clocked only in the cycles that read or write them, so the lanes' power follows the probe rate: the workload reads each bank in about 11% of the cycles. The breakdown by kind, unit and clock gate is in the run records (*Power at release 1.2*).

Static IR drop
--------------

Each level's sign-off run solves its own grid with ideal supplies at its pins. The lane is fed at its M6 supply pins, and the top at its M9 straps with each lane drawing the 30.40 mW of the lane's sign-off run. With the lanes drawing less since release 1.2, the top's worst points lie at the north edge (in release 1.4 VDD at a register of the north bus station, VSS at an input buffer), no longer at a lane. Because the grid is linear, the drop at a point inside a lane is the lane's own drop plus a weighted mean of the drops at its pins. The sum of the two worst drops is therefore a bound for each rail, as far as the top's run spreads each lane's current over its pins the way the lane's own grid draws it, and we hold the sum to the 2.5% of the specification. The split between the levels (1.0% lane, 1.5% top) is derived in *Ditchling-BFP plan*, section "Power grid and IR drop".

The table is printed by ``scripts/ir_summary.py`` from the two run folders. It reads the ``Worstcase IR drop`` line of the IR report in ``ir/VDD.log`` and ``ir/VSS.log`` of each run, with the 0.7 V supply from ``ir/VDD.log``.

.. list-table:: The lane's and the top's sign-off runs of the release 1.4 build (release 1.3: VDD 1.399%, VSS 1.590%)
   :header-rows: 1

   * - Rail
     - Lane
     - Top
     - Sum
     - Limit
     - Result
   * - VDD
     - 3.93 mV (0.561%)
     - 5.67 mV (0.811%)
     - 9.60 mV (1.371%)
     - 2.5%
     - pass
   * - VSS
     - 3.80 mV (0.543%)
     - 7.40 mV (1.057%)
     - 11.20 mV (1.600%)
     - 2.5%
     - pass

The PLL's pins sit on the top's grid alone and have a 1% limit of their own. ``make check-pll-ir`` on the release build's top sign-off run reads 0.94 mV (0.134%) on VDD and 2.67 mV (0.381%) on VSS (release 1.2: 0.270% and 0.762%). The solver's voltage file holds one point for each of the PLL's supply nets, so this is the drop at that point and not the worst along its M7 stripes.

Spare cells and later ECOs
--------------------------

Both levels carry spare cells in clusters of 20, so that a logic change after the base layers are released needs new metal and via masks only. Every cluster holds two drives of inverter and buffer, NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, XNOR2, a tie-high and a tie-low cell and one scan flop (*Ditchling-BFP plan*, section "Spare cells and metal-only ECOs"). ``make handoff`` lists them for each level in ``bfp_lane/bfp_lane_spares.csv`` and ``bfp_top/bfp_top_spares.csv``, with each cell's place, the unit it sits beside and whether an ECO has used it. A spare's inputs sit on its cluster's tie nets until it is used, and its flop is clocked from the core clock root but stands outside the scan chains.

The metal-only ECO method was tried on a development build of release 1.3, whose change was then built into the layout instead. Its make files are no longer included by the Makefile; they, the patches in ``eco/`` and the steps below run at commit 854fb77, and a later ECO starts from them:

#. Write the change as a patch in ``eco/`` and let ``make eco-source`` apply it to a copy. The frozen sources stay as they are, so make still rebuilds the base from them.
#. Run the patched bench and mutants on the copy (``make eco-bench eco-mutants``) and show the new test failing on the base (``make eco-bench-on-base``).
#. ``make eco-full`` synthesizes the patched RTL with the base's settings, proves which registers changed and that nothing else did, puts one gate for each changed register on the free spares of a cluster near it, and routes only the touched nets on the routed base. It stops on a change it cannot map, on a cluster farther than 80 um from its register and on any clock net that the change would touch.
#. ``make signoff-eco`` signs off the result with ``signoff/bfp_top_eco.toml``, whose ``[frozen]`` table holds the ports, pins, pin order, outline, base layers, clock tree and the M8 and M9 mesh, and whose goals allow no cell to be added, removed, moved or resized. ``make eco-layout-checks eco-readers`` runs our own checks on it.

A change inside a lane would use the lane's spares the same way, but the ECO stage is written for the top's database only, and the lane's views, and with them the top, would have to be signed off again.

Estimates and approximations
----------------------------

The SRAM (``fakeram_256x64``) has a typical view only, so every figure that depends on it is an estimate:

* Timing at SS and FF. The lane's constraints derate the SRAM's typical delays by 10% each way instead of the usual 5%. Lane sign-off slack and our flat timing rest on that reading wherever a path touches an SRAM. On the release 1.2 build the worst hold into an SRAM was +21.8 ps at FF in mode ``func`` (``ce_in`` of bank 4, in a session of our own on the lane's sign-off database and parasitics); that session was not run on the release 1.3 and 1.4 builds.
* Power. Sign-off adds the 2.5 mW of the specification to what the SRAM's Liberty gives on the workload (0.45 to 0.48 mW, since each SRAM is clocked only in the cycles that access it), so each SRAM draws 2.95 to 2.98 mW and the eight take 23.69 mW of the lane's 30.40 mW (releases 1.3 and 1.4; release 1.1: 5.63 mW each, 45.03 of 51.80 mW). The activity comes from a simulation without cell delays, so glitch power is left out.
* IR drop. The drops above follow from that power, which counts each SRAM at more than the specification's figure (2.95 to 2.98 mW against 2.5 mW), so they lean high.

Other parts of the views are approximations too:

* The lane's Liberty views are written by OpenROAD's ``write_timing_model`` from the routed lane with its extracted parasitics, one corner a session, and each session reads the SRAM's typical Liberty. They hold the port arcs and the clock insertion delay, not the paths inside. Our top sign-off times the lanes through them, and only flat timing reads both levels' netlists and parasitics together. On the release build flat timing passes in both modes at SS and FF, with a worst setup slack of +15.5 ps (inside a lane copy, from a row context to the grant, as the lane's own sign-off reads +16.0 ps) and a worst hold slack of +6.6 ps (``u_west_io.beat_data[98]`` into ``u_distributor.g_entry[0].data[98]`` at FF in both modes), as top sign-off reads +6.6 ps. The lane copies keep at least 58.3 ps of setup and 15.0 ps of hold at their pins in both orientations (release 1.1: +21.9 ps, +6.2 ps, 51.6 ps and 21.8 ps).
* The top's Liberty views are timing models of the same kind, made by ``make handoff`` from the routed top. ``core_clk`` is created on the PLL's output inside the block, so the model has no arcs on the ports of the core clock domain (``row_*``, ``verdict_*``, ``rst_n``, ``core_rst_n_out``, the scan ports of chains 0 to 19, ``scan_en`` and ``scan_mode``), and its arcs on ``core_clk_out`` are dropped by OpenSTA on reading (STA-1212). The chip must time the west interface from the netlist, the SPEF and the SDC of each mode, with the budgets below.
* The PLL's LEF, Liberty and model are written by the project from the figures of the specification, not characterized. Its Liberty books 3 mW at TT, and the top's IR run loads the PLL with 6.0 mW, its Liberty's figure plus the 3 mW of the specification, so the drop at its pins leans high as well.
* One set of RC rules serves every corner in extraction, so the SPEF files carry no corner of their own.
