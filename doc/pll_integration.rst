PLL integration
===============

The core clock of Ditchling-BFP comes from ``bfp_pll`` (instance ``u_pll``), the analog team's PLL. It multiplies the 125 MHz reference on ``ref_clk`` by 9 to give the 1.125 GHz core clock on ``clk_out``, and in scan mode it passes ``scan_clk`` straight through to ``clk_out``. We treat it as a 30 x 24 um black box. Its LEF, Liberty and simulation model are written from the figures in the requirements, not characterized from silicon, so every PLL figure below is a design target.

Placement and keep-outs
-----------------------

The PLL is placed at R0, centred at the south end of the spine, next to the ``ref_clk`` pin. Its signal pins are on the north edge, facing the PLL control registers just north of it. A 5 um cell halo is kept around it. The LEF obstructs M1 to M4 over the whole body, M5 and M6 over all of it but a band along the pin row, and M7 everywhere except the supply stripes, so no signal can be routed over it. The bus bundles pass on both sides.

The signal pins sit on M5 at multiples of 48 nm from the macro origin. The flow's M5 tracks start 12 nm from the die origin, so the origin x must be 12 nm plus a multiple of 48 nm to put the pins on the router's tracks. Each pin is 24 nm wide and 240 nm long. The M5 obstruction is cut back 96 nm on each side of a pin and 72 nm below it, since the kit's M5 spacing to metal wider than 25 nm is 72 nm; and M6 is open from 48 nm below the pin ends to the north edge, from 0.2 um west of the first pin to 0.2 um east of the last. The router needs that M6 room for its via access: with M6 obstructed over the whole body, it found no access point on any pin (DRT-0073), and with the M5 cut back only 36 nm, every routed pin had an M5 spacing marker against the obstruction. Both were found and cleared on a small test layout of the PLL and six buffers routed by the same OpenROAD, with the PLL on the M5 tracks (0 markers) and 24 nm off them (9 markers); the test layout is not part of the flow.

``clk_out`` is ``USE SIGNAL`` in the LEF, though it is the core clock: with ``USE CLOCK`` the database does not take the pin as an output signal, and the clock tree builder skipped the core clock net for want of a driver (CTS-0122). The Liberty files are unchanged; the SDC defines the core clock on the pin.

Supply
------

VDD and VSS are three stripes each on M7, 0.544 um wide, running the full height and alternating from west to east (VDD at x = 2.528, 12.512 and 22.496 um, VSS at 7.520, 17.504 and 27.488 um). The top gives them their own M8 straps across the PLL, joined to M9 above, with V7 vias down to the stripes. The die-wide M7 straps of the top must stop at the halo, because the gaps between the stripes are obstructed.

The PLL draws 3 mW, about 4.3 mA at 0.7 V. Static IR drop at its pins must stay within 1% of the supply (7 mV). The project's own script reads it from the voltage files of the sign-off run.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Driven by or driving
     - Liberty
   * - ``ref_clk``
     - in
     - port ``ref_clk``
     - clock, 1.2 fF
   * - ``byp_clk``
     - in
     - port ``scan_clk``
     - clock, 1.2 fF
   * - ``bypass``
     - in
     - port ``scan_mode``
     - 0.6 fF, static
   * - ``enable``
     - in
     - falling-edge register
     - 0.6 fF, 150 ps setup and hold
   * - ``bandwidth[1:0]``
     - in
     - falling-edge registers
     - 0.6 fF, 150 ps setup and hold
   * - ``trim[3:0]``
     - in
     - falling-edge registers
     - 0.6 fF, 150 ps setup and hold
   * - ``clk_out``
     - out
     - root of ``core_clk``
     - arc from ``byp_clk`` only, 46 fF maximum
   * - ``lock``
     - out
     - two ``bfp_sync`` chains
     - no arc, 23 fF maximum
   * - ``VDD``, ``VSS``
     - supply
     - M8 straps
     - ``pg_pin``

Control timing
--------------

The PLL samples ``enable``, ``bandwidth`` and ``trim`` on the rising edge of ``ref_clk`` and needs them stable 150 ps before and after it. The ``pll_*`` ports are captured on rising edges in the reference domain and drive the PLL from falling-edge registers, so each change reaches the PLL half a reference period (4 ns) from the nearest sampling edge. That leaves about 3.85 ns each way before clock skew, which OpenSTA reports as the setup and hold slack on an ideal clock.

Lock and reset
--------------

``lock`` is asynchronous and has no timing arc. It is synchronized twice: into the reference domain for ``pll_locked`` and into the core domain, where the core reset stays asserted while it is low and for 16 core cycles after lock and ``rst_n`` are both high. The model raises ``lock`` on the 16th rising edge of ``ref_clk`` after ``enable`` rises (15.5 reference periods with the falling-edge launch). Its oscillator starts after two reference edges, before lock, so the core reset synchronizers are clocked while they hold the reset. When ``enable`` falls, ``lock`` drops and ``clk_out`` is held low at once.

Scan mode
---------

In scan mode ``bypass`` is 1 and ``clk_out`` follows ``byp_clk`` through a combinational arc. For 1 fF of load and a sharp input, the arc delay is 59 ps at SS, 39 ps at TT and 30 ps at FF. ``bypass`` is a static pin with no arc, held by case analysis in each mode. It may only change while the core domain is in reset.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl/bfp_pll.sv``
     - port-only stub marked ``(* blackbox *)``, which synthesis keeps as one ``bfp_pll`` cell
   * - ``views/bfp_pll.lef``
     - abstract, ``CLASS BLOCK``, pins, supply stripes and obstructions
   * - ``views/bfp_pll_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Liberty at 0.63 V 100 C, 0.70 V 25 C and 0.77 V 0 C, in ps and fF as the kit's cells
   * - ``views/bfp_pll_model.sv``
     - behavioral model for Verilator and Icarus, which replaces the stub in simulation

The Liberty books 20% of the power as leakage (the bias and regulator current) and the rest as internal energy on ``ref_clk`` edges, 9.6 pJ each at TT. At 125 MHz the TT view therefore gives 3.0 mW. The other corners scale with the supply, to 2.7 mW at SS and 3.3 mW at FF. Note that a run with ``ref_clk`` at another rate scales the booked power with it. The kit's LEFs carry no antenna data and its technology LEF has no antenna rules. The LEF gives each input an eight-fin gate area (0.012 um2) and each output the diffusion of a x12 driver (0.032 um2), which are our estimates.

Checks
------

``scripts/check_pll_views.py`` holds the LEF, the three Liberty files, the model and the stub to each other and to the figures above. Its ``--self-test`` option builds bad copies of the views in a temporary folder and expects each to fail. The views were also read by OpenSTA, Yosys (``read_liberty -lib``, ``read_slang`` with ``hierarchy``) and OpenROAD without warnings, and the model was run in Verilator and Icarus with an 8 ns reference, where ``clk_out`` measured 0.888 ns.

Until the top is routed with these views, the PLL's pin access in the full top, the V7 connection to the stripes and the pin IR drop are unchecked. There is no GDS of the PLL, so DRC and LVS of the top see only its abstract.
