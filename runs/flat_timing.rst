Flat timing across both levels: development runs
================================================

``scripts/flat_timing.py`` times ``bfp_top`` with the four lane copies as netlists, in one OpenSTA session for each mode and corner (``ss_func``, ``ss_scan``, ``ff_func``, ``ff_scan``). Each session reads the corner's ASAP7 Liberty for LVT, RVT and SLVT as the platform lists it, the fakeram Liberty, the PLL's own view, the top's final netlist and SPEF, and the lane's final netlist and SPEF once for each copy with ``read_spef -path``. It then reads the committed mode SDC as sign-off does, with ``SIGNOFF_MODE`` set and the clock tree taken as built. ``make check-flat`` runs it and writes ``build/checks/flat/summary.txt`` with the full reports of each session beside it.

The final databases of neither level existed while the check was written, so no result below is a sign-off figure. Every run here is a development run, which the script marks as such and never counts as a pass.

How the check judges
--------------------

The check fails on a missing file, a crash or time-out of a session, a line of its own figures that it can't parse, a lane copy that is not linked to the lane netlist, a cell without Liberty, a core register with no clock arrival, and a level whose SPEF leaves more than 1% of its drivers without parasitics or with loads outside the parasitic network. Outputs without a net (the clock tree's dummy loads, unused QN pins) need no parasitics and are counted apart. When every session ran, it exits with 0 if setup and hold are met everywhere and with 2 if not, after printing the same figures either way. ``--no-spef`` leaves the parasitics of one level or both out, for development only, and then the exit code is 3.

In mode ``scan`` the SDC holds ``scan_en`` at 1. OpenSTA then passes no rising edge through an ICG, and every gated register was left without a clock arrival (the first scan session stopped there). The script holds SE at 1 on the scan flops instead and leaves the gates' SE free. After that change every ``scan_clk`` register had an arrival (23,000 SE pins held). The SRAMs inside the lanes get the lane SDC's 10% derate, which the top's SDC never sets because it has no SRAM of its own.

Runs
----

Each run used the placed top from the top placement run after the lane port fix (``3_place.odb``, written to Verilog without taps). ``build/checks/flat/dev`` holds the netlists and the scripts that wrote them.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane netlist
     - SPEF
     - Outcome
   * - ``dev_topfix``
     - placed lane (``3_place.odb``)
     - none
     - all four sessions ran (exit 3)
   * - ``dev_lanespef``
     - globally routed lane (``5_1_grt.odb``)
     - lane only, from ``estimate_parasitics -global_routing``
     - ``ss_func`` and ``ff_scan`` ran, then failed on the lane's parasitics (exit 1)

With the estimated lane SPEF, every lane copy was read and no lane driver was left without parasitics. But 7,296 of 29,579 drivers in each copy (25%) were partially annotated, with some of their loads missing from the network, so the check failed as it should. The nets look complete in the SPEF's ``*CONN`` section, so we take this to be a property of the estimated SPEF and not of the flat read. Whether the lane's extracted ``6_final.spef`` annotates every load has not been seen yet.

Figures from ``dev_lanespef`` (no top parasitics, a lane that had been globally routed but not detail routed, and a top without a clock tree, so they show only that the sessions run):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Core clock mean latency, top / lanes (ps)
   * - ``ss_func``
     - -735.3 / -201,657.1
     - -915.2 / -1,803,749.1
     - 353.1 / 271.1
   * - ``ff_scan``
     - +1,685.9 / 0
     - -456.8 / -799,116.1
     - 493.5 / 466.1

Self-test
---------

``--self-test`` plants one fault in a temporary copy of the inputs for each way the check can fail and runs ``ss_func`` on it. A case counts only when the check fails for the planted reason.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Expected failure
     - On the development inputs
   * - top netlist missing
     - missing file
     - caught
   * - lane module renamed
     - lane copies not linked
     - caught
   * - unknown command added to the SDC
     - the session crashes
     - caught
   * - lane SPEF cut to its first ten nets
     - lane drivers without parasitics
     - caught (29,227 of 29,579 drivers in each copy without parasitics)

The self-test ran on the ``dev_lanespef`` inputs (``--no-spef top``) and passed. It has not run on the final databases.

Not yet checked
---------------

- No run had either level's final netlist and SPEF, so no flat figure exists for sign-off.
- The forwarded clock window in ``bfp_top_forward.tcl`` is put on the output of the cell that drives ``core_clk_out``, which OpenSTA rejects as an endpoint (``Warning 1551``), so flat timing does not check that window either. The summary prints the rising arrival at that cell against the top registers' mean instead, and lists every warning on the constraints.
- ``at_mean_arrival`` counts every register of the clock in the session. In the flat session that includes the 18,148 lane registers, while sign-off's top run counts only the top's own, so the port budgets here start from another reference than sign-off's.
- In mode ``scan`` OpenSTA kept the hold checks on the D pins of scan flops, although the Liberty conditions them on SE at 0. The worst hold path of ``ff_scan`` ran from ``row_data[0]`` to ``u_west_io.beat_data[0]$_DFF_P_/D``, so the scan sessions' hold figures include paths that do not exist in shift.

IR at the PLL pins
------------------

``scripts/pll_ir.py`` (``make check-pll-ir``) reads ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` from the top's sign-off run, places the supply pin shapes of ``u_pll`` from the final database (or a DEF with the PLL's LEF), and takes every point that is a pin of the instance or lies within 0.5 um of its pin shapes. It fails on a missing or unreadable file, on no point at a pin, and on a drop over 1% of the supply at either pin. The supply is the highest voltage on VDD unless ``--supply`` is given.

No sign-off run with the ir item existed at either level, so the script was developed on OpenROAD's own voltage files (``analyze_power_grid -voltage_file``) for the placed lane, with an SRAM (``g_bank[0].u_bank.u_ram.u_ram``) standing in for the PLL. The column layout of sign-off's files is not documented beyond their content, so the script finds its columns by name and fails when x, y or voltage is missing. On those files it found one point a pin, the pin's own row, and its self-test caught all four planted faults (a drop of 2% at the pins, the pins' points removed, the VSS file missing, an unparsed line). The drop itself means nothing there, because OpenROAD gave the SRAM no power.

Run on the final databases of both levels
-----------------------------------------

``make check-flat`` at commit 8d7c070, on the top of run 5 (``runs/bfp_top_route_2.rst``) and the
lane of run 3 with its final stage redone (``runs/bfp_lane_signoff_2.rst``), each level's
``6_final.v`` and extracted ``6_final.spef``. Every session ran, every driver of both levels had
parasitics, and the check ended ``FLAT TIMING MISSED (every session ran)`` (exit 2):

::

    session    setup WNS    setup TNS   viol  hold WNS    hold TNS   viol
    ss_func        -49.3       -212.5     24      -1.1        -1.1      1
    ss_scan       1650.8          0.0      0      -9.7       -11.8      2
    ff_func        234.9          0.0      0      -6.8      -109.0     38
    ff_scan       1670.4          0.0      0      -6.8      -109.0     38

* Setup at SS: the same paths as in the top's own report, from ``u_distributor.read_select[0]``
  into the NE lane's port registers (-49.3 ps, against -48.96 ps in the top's final report and
  -49.0 ps in the top's sign-off run).
* Hold at FF: 38 endpoints inside the NE lane, at its input registers ``row_key1_q``, fed from
  the top's NE port registers (worst -6.8 ps). The NE lane's registers see the clock latest of
  the four lanes (mean 340.5 ps at FF against 290.9 ps for NW), and the top's hold repair sees
  the lane only through its timing view.
* Hold at SS: ``scan_in[18]`` to ``u_rob.keep[179]/SI``, -1.1 ps in ``func`` and -9.7 ps in
  ``scan``.
* Core clock latency at SS: top registers 458.6 to 540.5 ps (mean 497.1), lane registers 357.0 to
  536.0 ps (mean 480.6), lanes' mean 16.5 ps before the top's; at FF the lanes' mean is 6.9 ps
  after the top's. ``report_clock_skew`` with uncertainty: 267.8 ps setup and -213.2 ps hold at
  SS in ``func``.
* ``core_clk_out`` at SS leaves 42.8 ps before the top registers' mean (late edge 481.9 ps), where
  the specification allows 30 ps; at FF 28.5 ps before it.

The first development run with final files, on the first routed top's netlist and SPEF and this
lane (``build/checks/flat_dev_oldtop``), read -60.4 ps of setup and -22.2 ps of hold at FF on the
same NE lane inputs; its top had no delay buffers ahead of the east row gates.
