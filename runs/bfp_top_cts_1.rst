Top run 3: clock tree trials, stopped before routing
====================================================

This record covers the first attempts to take ``bfp_top`` past placement. They ran on a trial copy of the top (``build/trial_top``), placed with the placed lane's abstract from the previous session, while the lane was being routed; the flow files are those of commits 3780338 to 41c2e39. The real top (``build/bfp_top``) is placed with the new lane's abstract and waits at the clock tree. Nothing past the clock tree was made at the top, so it has no GDS, no flat timing and no sign-off run.

What was found
--------------

1. The clock tree builder crashed in its latency balancer, which balances the lanes' insertion delay from their timing views against the registers:

   ::

       [INFO CTS-0033] Balancing latency for clock core_clk
       Signal 11 received
        2# odb::dbBTerm::getBBox() in /usr/local/bin/openroad.bin
        3# cts::LatencyBalancer::balanceLatencies(int) in /usr/local/bin/openroad.bin

   The ``core_clk_out`` port sat on the core clock net. Giving the port a buffer and a net of its own (``flow/bfp_top/pre_cts.tcl``) did not stop the crash, and building the tree with ``-no_insertion_delay`` did.

2. The real cause is earlier in the same log. The builder never builds the core clock's tree, because it does not take the PLL's output as a driver:

   ::

       [INFO CTS-0007] Net "net1415" found for clock "core_clk".
       [INFO CTS-0122] Clock net "net1415" is skipped for CTS because it is not connected to any output instance pin or input block terminal.

   It built trees only below the clock gates, so the registers hang on the buffers that placement had put on the clock net. The resizer refuses the net too (``RSZ-3002 insertBufferAfterDriver: No driver found for net net1415``), although the timer gives ``u_pll/clk_out`` as its driver. The PLL's LEF marks ``clk_out`` (and ``ref_clk`` and ``byp_clk``) ``USE CLOCK``. In a trial session with the pins' signal type set to SIGNAL on the database's copy of the PLL, the builder took the net and the balancer no longer crashed (``build/trial_top/dbg5_sigtype.log``), but balancing against the placed lane's 437 ps insertion delay added 576 delay buffers and gave a mean register arrival of 3.2 ns at the slow corner, over the placement's clock buffers. So the next run needs ``USE SIGNAL`` on the PLL's output in ``views/bfp_pll.lef``, the placement's buffers removed from the clock net before the tree, and the routed lane's views, whose Liberty gives a maximum clock tree path of 332 ps at SS (sign-off measured a mean register arrival of 263 ps inside the lane) against the placed view's 437 ps.

3. Moving pins and inserting buffers by raw odb calls inside one session left the timer without clock arrivals on the changed pins, so a hand-balanced tap for the lanes and for ``core_clk_out`` (measured and placed in the same session) could not be judged and was dropped.

4. Global routing stopped at pin access on the PLL:

   ::

       [ERROR DRT-0073] No access point for u_pll/ref_clk (bfp_pll).

   With ``ref_clk`` disconnected the next pin failed the same way (``byp_clk``), so none of the PLL's M5 edge pins is reachable. The error stayed with every top-level obstruction and every supply wire removed, with the PLL's own M5 and M6 obstructions removed, with the PLL shifted by half a track, with the pins' signal type changed, with the pins made twice as long and with them made three tracks wide (each a change to the database's copy of the PLL in a scratch session). With every supply wire and every obstruction of the top and of the PLL removed at once, it still failed. Pins of the same size on M3 or M4 at the north edge failed too, while M4 pins on the PLL's west edge, placed like the SRAMs' pins, were all reached (3,195 pins, no error). So the router does not reach this macro's north edge on any layer, and the cause is not the pin's size or its neighbours. The requirements put the PLL's pins on its north side, so the next step is to find what the router sees along that edge (the PLL's row and halo edges lie there) before the pins move.

5. The forwarded-clock window of ``constraints/bfp_top_forward.tcl`` was a ``set_max_delay`` and ``set_min_delay`` to the pin of the buffer that drives ``core_clk_out``. The timer drops both (``STA-1551 'core_clk_out_buffer/Y' is not a valid endpoint``), so the window is now stated in that file and measured, not constrained.

With the tree built without the lanes' delay, the trial's repair after the tree found no setup violation and put in 3,555 hold buffers (hold margin 20 ps met). Those figures rest on an unbalanced tree and the placed lane's views, and are not results.

Open
----

The items above stand in ``signoff/pending`` as ``top_clock_tree``, ``top_route`` and ``forwarded_clock_window``. The next top run changes the PLL LEF (``USE SIGNAL`` on its output, and whatever the pin-access search shows), and therefore starts again from synthesis.
