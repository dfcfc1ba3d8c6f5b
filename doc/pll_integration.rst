PLL integration
===============

The core clock of Ditchling-BFP comes from ``bfp_pll`` (instance ``u_pll``), the analog team's PLL, which multiplies the 125 MHz ``ref_clk`` by 9 to give 1.125 GHz on ``clk_out``. It is a 30 x 24 um black box. Its LEF, Liberty (SS, TT, FF) and behavioral model are written from the figures of the specification, so every PLL figure here is a design target.

Placement, pins and supply
--------------------------

The PLL is placed at R0, centred at the south end of the spine, with ``ref_clk`` as its nearest south pin. Its signal pins sit on M5 along its north edge, facing the PLL control registers. A 5 um cell halo surrounds it. The LEF obstructs M1 to M6 over the body, apart from small openings at the pins, and M7 apart from its supply stripes, and the top adds a routing blockage on M1 to M7, so no signal or clock crosses the PLL.

VDD and VSS are three full-height M7 stripes each. The top reaches them through the PLL's own M8 straps, tied to the M9 mesh, and its die-wide M7 straps stop 1.1 to 1.5 um short of the body. The PLL draws 3 mW, and the static drop at its pins must stay within 1% of the supply (7 mV).

Control timing
--------------

The PLL samples ``enable``, ``bandwidth`` and ``trim`` on the rising edge of ``ref_clk`` with a 150 ps setup and hold window. We capture the ``pll_*`` inputs on the rising edge and drive the PLL from falling-edge registers, so a change arrives half a reference period (4 ns) from the sampling edge. Outside the block the ``pll_*`` ports get 40% of the reference period (3.2 ns), counted from the mean clock arrival at our PLL control registers. ``pll_bandwidth`` and ``pll_trim`` may change at any time, and the PLL keeps its lock through a change.

Lock, reset and scan
--------------------

``lock`` is asynchronous. It enters each domain through the first stage of a ``bfp_sync``: the reference domain's for ``pll_locked``, and the core domain's for the release of the core reset. In the core domain it also gates that release as it comes, unsynchronized, so the core reset is held from the moment the lock falls, with no clock edge, while every flop of the block stays a scan flop. The core domain stays in reset while the lock is low and for 16 core cycles after lock and ``rst_n`` are both high. ``core_rst_n_out`` rises 19 to 20 core cycles after both are high. When the lock falls, ``core_rst_n_out``, ``row_ready`` and ``verdict_valid`` fall on the next rising core clock edge (the second, if the lock falls within that edge's setup window), and the core logic is in reset from the edge after.

The block places two requirements on the PLL. After its ``lock`` falls, for any cause, ``clk_out`` keeps running for at least eight rising edges, with no period shorter than the locked one, before it stops, and it stops low without a short pulse. And once ``lock`` has fallen, it stays low for at least three core periods (2.7 ns). The block needs two of the eight edges, one to take the reset in at the port and reset registers and one more for a lock fall inside an edge's setup window; the other six are margin. The three periods let every register behind the release gate, and the lock's synchronizer, take the loss in on an edge outside its setup window, so that the release starts again from its beginning; a shorter low pulse could reach some of these registers and not others. The behavioral model drops ``lock`` at once when ``enable`` falls and stops its clock low after eight more rising edges, or nine when ``enable`` falls while ``clk_out`` is low, and it raises ``lock`` again only on the 16th reference edge after ``enable`` rises. The model starts its clock half a core period after the second rising reference edge after ``enable`` rises and raises ``lock`` on the 16th, 14 reference cycles after the second (125.5 core cycles after the clock starts). The block needs no lock time of its own, since the core stays in reset while the lock is low, so the analog PLL may lock later than the model, and the core then stays in reset until 16 core cycles after its lock.

In mode ``scan``, ``scan_mode`` drives the PLL's ``bypass`` pin and ``clk_out`` follows ``scan_clk``. ``scan_mode`` may change only while the core domain is in reset and the PLL is disabled, to avoid a short pulse on the core clock.

The decoders and the writer must run on ``core_clk_out`` and take ``core_rst_n_out`` as their reset. When it falls they must drop their batch, because every row in flight loses its verdict, and they may offer the next row in the first cycle after it rises. The limits on the outside insertion delay of ``core_clk_out`` are in *Timing constraints*, section "Forwarded clock".

Checked figures
---------------

The figures are from release 1.4 (commits f440c98 and da3b0c5, ``runs/release_1_4.rst``), with release 1.3's (9ef80fe) beside where they moved. There is no PLL GDS, so DRC and LVS see only the abstract. The IR run loads each lane with its own sign-off power and the PLL with the 3 mW of its Liberty view, the specification's figure (release 1.2 loaded 6.0 mW, counting it twice).

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured
     - Run
   * - cell halo
     - no instance within 5 um
     - nearest instance 5.028 um from the body (a tap cell; release 1.3: 5.040 um)
     - ``make check-pll-keepout``, release build
   * - wiring over the PLL
     - no signal or clock wire on M1 to M7
     - none but 12 M5 pin accesses of its own nets
     - ``make check-pll-keepout``, release build
   * - pin IR
     - within 1% (7 mV)
     - VDD 0.94 mV (0.134%), VSS 2.67 mV (0.381%), as in release 1.3
     - ``make check-pll-ir`` on the release build's top sign-off run
   * - control window, SS and FF
     - 150 ps setup and hold
     - worst setup slack 3420.5 ps (SS), hold 3899.2 ps (FF); release 1.3: 3421.5 and 3900.3 ps
     - ``make check-pll-interface``, SPEF of the release build's top sign-off run
   * - ``pll_*`` ports
     - 3.2 ns outside
     - worst setup slack 4448.1 ps (SS, ``pll_bandwidth[0]``), hold 12.8 ps (FF, ``pll_bandwidth[0]``); release 1.3: 4383.7 and 13.1 ps
     - ``make check-pll-interface``, SPEF of the release build's top sign-off run
   * - lock
     - into one synchronizer in each domain, and through the core's release gate only into registers that take the core reset
     - the first stage of a ``bfp_sync`` on ``ref_clk`` and on ``core_clk``, each driving only its second stage, and one AND3 input, through which the lock reaches the 17 registers that take the core reset and nothing else (release 1.3: the clear of both stages of ``bfp_reset_sync``)
     - ``make check-pll-interface``, SPEF of the release build's top sign-off run
   * - reset on lock loss
     - core reset, ``core_rst_n_out`` falls
     - three PLL drops in traffic, each a core reset, every later verdict checked; the PLL stopped after each core edge of 20 releases; RTL and netlists
     - bench and gate-level simulation, the release build's top sign-off run
   * - reset held until lock
     - ``core_rst_n_out`` rises only with lock high, 16 or more core cycles after it
     - every rise in every bench run checked (78 in twelve runs, 53 of them in ``resets``), none with the lock low, the earliest 20 core cycles after lock; ``make check-reset-window``, 80 cases
     - bench and gate-level simulation, the release build's top sign-off run
