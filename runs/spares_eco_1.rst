Spare cells and the first metal-only ECO: development build
===========================================================

This build tried release 1.3's flow end to end before the release build: both levels with spare
cells (*Ditchling-BFP plan*, section "Spare cells and metal-only ECOs"), the top signed off, and
the metal-only ECO that resets T to 48 (``eco/README.rst``) made on the routed top and signed off
with ``signoff/bfp_top_eco.toml``. It is not the release. The release build, one clean pass of
``make signoff``, has not been run.

Set-up
------

* Build folder: a copy of release 1.2's build folder, so that synthesis and the lane's floorplan
  were reused by their stamps. Threads as the flow pins them (8, detailed routing 14).
* Sources: the working tree of 397de73, with two differences from what is committed since. The
  lane was built with a slew margin of 20% (b2e1383 raises it to 30%, see below), and the top's
  clusters outside the control units went to the logic farthest from any cluster (changed in the
  commit after b2e1383, see below).
* The lane was placed with a distance of 25 um and a cover that aimed a bin's diagonal inside
  it. The distance was then restated as 30 um with a 5 um allowance, which gives the same cover
  radius, and the flow's message numbers of ``flow/common/spares.tcl`` were renumbered. Both
  edits left the lane's placement as it was, so the lane's stamps were written again by hand to
  the new input content instead of building the lane again. The top was built from placement
  with the file as committed in 397de73.
* The top's slew ECO ran twice: the first run's detailed route (20 GB) was ended by the
  out-of-memory killer while a trial of the ECO stage (16 GB) and a lane route of another build
  (11 GB) ran beside it. The ECO now runs alone in ``make signoff``.

Spare cells
-----------

Clusters of 20 cells: ``INVx1`` (2), ``INVx2``, ``BUFx2``, ``BUFx4``, ``NAND2x1`` (2),
``NOR2x1`` (2), ``AND2x2`` (2), ``OR2x2`` (2), ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``,
``TIEHIx1``, ``TIELOx1`` (all RVT) and ``SDFHx1`` (LVT). The kit has no two-input multiplexer.
Distances from the spare lists of the routed databases (``scripts/spare_list.tcl``).

.. list-table::
   :header-rows: 1

   * - Level
     - Spares
     - Against synthesized cells
     - Clusters covering the control units
     - Farthest control register from a whole cluster
     - Other clusters
   * - lane
     - 240 in 12 clusters
     - 1.04% of 23,129
     - 8 (contexts 6, grant 1, configuration 1)
     - 25.1 um (30 allowed), a configuration queue register
     - 4, beside banks 0, 2, 4 and 6
   * - top
     - 200 in 10 clusters
     - 0.99% of 20,255
     - 6 (statistics 2, reorder buffer 3, distributor 1)
     - 38.7 um (45 allowed), ``u_rob.keep[10]``
     - 4, beside the north station, the south station (2) and the NW lane port

Every spare flop stays off the chains: the scan shift checks count 4,529 lane flops and 23,066
top flops on the chains, with 12 and 58 (four lanes and the top) spare flops apart, and pass.

Cost against release 1.2
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 build
     - This build
   * - lane setup at SS, hold at FF (sign-off)
     - +16.0 ps, +6.7 ps
     - +23.1 ps, +8.5 ps
   * - lane power, IR drop
     - 30.39 mW, 0.642%
     - 30.38 mW, 0.608%
   * - lane cells (final netlist), cell area
     - 28,697, 4,022.3 um2
     - 28,912, 4,042.7 um2
   * - lane hold buffers, SLVT share
     - 4,637, 10.7%
     - 4,615, 10.6%
   * - lane electrical
     - pass, worst slew 253.4 ps at SS
     - **fail**: 20 pins of the configuration queue's 130-pin select net at up to 330 ps at FF (320 allowed)
   * - top setup at SS, hold at FF (sign-off)
     - +36.9 ps, +6.6 ps
     - +54.3 ps, +7.8 ps
   * - top power (each lane at its own run)
     - 150.14 mW (PLL counted at 6 mW)
     - 147.18 mW (PLL at its Liberty's 3 mW, the changed lock)
   * - top IR drop VDD, VSS; PLL pins VDD, VSS
     - 0.774%, 0.942%; 0.270%, 0.762%
     - 0.867%, 1.067%; 0.134%, 0.381%
   * - summed IR VDD, VSS
     - 1.416%, 1.386%
     - 1.476%, 1.511%
   * - top hold buffers, SLVT share
     - 2,738, 7.6%
     - 3,147, 7.4%
   * - top clock slew at TT
     - 26.0 ps
     - 56.2 ps at ``spare_c06_flop_1`` (60 allowed)
   * - flat timing setup, hold; forwarded clock SS, FF
     - +15.5 ps, +6.6 ps; +1.4, +6.0 ps
     - +22.6 ps, +7.8 ps; -8.8, +12.2 ps
   * - die, lane outline, lane starting utilization
     - 110,154 um2, 17,094 um2, 52.2%
     - the same (outline fixed; utilization read at placement 52.1%)

Causes read, and what follows for the release build:

* Lane slew. The select net (``net3503``, 130 loads, one ``BUFx24``) spans the same 10 by 15 um
  in both builds, and in release 1.2 it stayed under 253 ps. With the spares, the route reached
  330 ps at FF, and the final stage's Vt swap of its driver did not mend it. A lane build with a
  30% slew margin (ORFS at 4 threads and routing at 6, not the release's 8 and 14) passed lane
  sign-off with 28 groups: worst slew 233 ps, setup +22.9 ps, hold +9.6 ps, 30.40 mW, IR 0.561%,
  28,941 cells. b2e1383 takes that margin. Since the lane failed, the top's and the ECO's
  sign-off runs fail ``levels`` and nothing else.
* Top clock slew. The spare flop of a cluster at the north edge, beside the fabric stations,
  hangs on a core clock branch of its own. The top's clusters outside the control units now go to
  the core-clock registers farthest from any cluster; on release 1.2's placement that puts them
  beside the reset block and three lane ports.
* Top hold buffers. The global route stage's repair inserted 1,209 (release 1.2: 706), most of
  them in 480 iterations in which its worst endpoint stayed at ``u_west_io.beat_data[125]``
  (-14.1 ps). A cover cluster sits beside the west beat registers (cluster 2, at 71 by 188 um).
  That it causes the extra buffers is likely but not shown. The final hold slack is +7.8 ps.
* Top IR. The worst VSS point moved along the north edge from x = 180.8 to 121.9 um, among hold
  buffers of the north station's inputs, and the drop rose from 6.59 to 7.47 mV while the total
  power fell. The cause was not read further. Both levels summed stay at 1.511% against 2.5%.

The metal-only ECO
------------------

``make eco-full`` on the top above (its 6_final.odb as the start):

* ``scripts/eco_map.py``: 6,600 points compared (register, clock gate and macro inputs, output
  ports); 14 changed on random values, the 14 bits of T whose reset value changes (bits 4 and 5
  stay 1); 6,586 proved unchanged by ABC's ``cec`` in 2.4 s ("Networks are equivalent"); each
  change proved by the yosys SAT solver as ``and2(D, u_reset.core_reset QN)``.
* ``flow/bfp_top/eco_spares.tcl``: 14 gates on 22 spares of three clusters beside the
  statistics and the reorder buffer, 2.5 to 31.0 um from their registers: 6 ``AND2``, 6 ``NAND2``
  with an inverter, 2 inverters with a ``NOR2``. 46 nets routed again (the D nets, the reset
  copies, the clusters' tie nets and 22 new nets). Detailed routing in one attempt, 11 minutes at
  14 threads, 21 GB at its peak, 0 violations.
* ``scripts/eco_layers.py`` on the two DEF files: cells added 0, removed 0, resized 0, moved 0
  (176,988); signal nets new 22, connections changed 46, wiring changed 89 (the router moved 43
  more); layers with changed signal wiring M1 to M7 and V1 to V6 (M2 1,535 segments, M7 1);
  supply wiring unchanged on every layer.
* Changed paths (``scripts/eco_paths.py``, with the ECO sign-off run's parasitics): the worst
  setup into a bit of T is +123.3 ps at SS, from the core reset through ``spare_c01_inv1_2`` into
  ``threshold[8]`` (base: +275.5 ps, from ``u_config.credits[3]``); the worst hold +78.5 ps at FF,
  through ``spare_c04_inv2_1`` into ``threshold[12]`` (base: +40.0 ps, the register's own loop).

``make signoff-eco`` (``signoff run signoff/bfp_top_eco.toml -j 12``) on the ECO's database:
SIGNOFF FAIL with 29 groups passed and two failed, ``levels`` (this build's lane failed its own
sign-off, above) and ``record`` (``runs/signoff.csv`` has no row for ``bfp_top-eco`` until a
run with ``--record``). Among the groups that passed:

.. list-table::
   :header-rows: 1

   * - Group
     - Reading
   * - ``frozen``
     - 10 of 10: ports, pins, pin order, outline, base layers, clock tree, and M8, M9, V7, V8 unchanged; figures cells added, removed, resized and moved 0, nets rerouted 88
   * - ``goals``
     - 6 of 6, the four cell goals of 0 among them
   * - ``equiv``, ``rtl``
     - the ECO netlist equals the patched RTL's synthesized one; ``rtl`` proves 4,996 of 4,996 registers' next states, 4,951 clocks and resets, 551 outputs and 1,062 macro inputs against the patched RTL
   * - ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - 17 of 17 on the patched copy; 24 of 24 on the patched synthesized and the ECO's final netlists, from three random starts and all ones; coverage 100%; mutants 29 of 30 and 18 of 20
   * - ``slack``
     - setup +54.2 ps at SS, hold +6.8 ps at FF (base: +54.3 ps and +7.8 ps)
   * - ``power``, ``ir``
     - 147.18 mW (as the base), 1.068% at VSS
   * - ``drc``, ``lvs``, ``routing``, ``clocks``, ``electrical``
     - pass

The top's own checks on the ECO's database (``make eco-layout-checks``, into ``build/checks_eco``):
flat timing passes (setup +22.6 ps, hold +6.8 ps, forwarded clock -8.9 ps at SS and +12.3 ps at
FF), scan shift through all 22 chains, the four-state reset run on the patched synthesized
netlist, SLVT 7.36% of cells, the selectivity loop on the patched copy, the top floorplan and the
PLL keep-out. On the ECO sign-off run's folder, ``make eco-readers`` passes: PLL pins at 0.94 mV
(0.134%) on VDD and 2.67 mV (0.381%) on VSS, the PLL interface at SS and FF, and the summed IR at
1.476% (VDD) and 1.511% (VSS) against 2.5%.

``make handoff`` then wrote the hand-off from the ECO's database with both levels' spare lists
(29 files); its ``MANIFEST`` reads both levels NOT SIGNED OFF, for the lane's failure, and its
read-back of the ECO's netlist, SPEF and SDC matches the ECO sign-off run at SS to 0.01 ps.
``runs/spares_eco_1.png`` is its picture of the merged GDS (``make handoff-image``, generated).

Not run, open
-------------

* The release build. Everything above is the development build's.
* The patched bench on the base's netlists (``make eco-gatesim-on-base``, ``signoff run
  signoff/bfp_top_eco.toml -D results=build/bfp_top/... --only gatesim``): the case run fails on
  both the synthesized and the final netlist from every start, at verdict beat 8397 ("expected 11,
  got 01", the first row that the disabled filters would let through), and nothing else fails;
  ``eco/expect_failure.py`` passes. On the ECO's netlists the same runs pass (above).
* Self-tests, each seen failing on its planted fault: the map against the base itself ("changes
  no register") and against a ``>`` to ``>=`` compare change beside the patch ("Networks are NOT
  EQUIVALENT"); the layer check holding M2 ("layer M2 changed"); the spare list at 1 um ("a
  control register is 25.1 um from the nearest spare cluster"); the lane floorplan check with a
  spare flop stitched into chain 0.
* After the records above, the lane alone was built from a clean clone of 4b096e2 at the flow's
  own threads (8, routing 14) and signed off: SIGNOFF PASS with 28 groups (lock not beside it),
  setup +22.9 ps, hold +9.6 ps, 30.40 mW, IR 0.561%, worst slew 233 ps at SS, 28,941 cells, 4,612
  hold buffers, the same figures as the lane build at 4 and 6 threads. In the same clone the top
  was placed with the new rule for its outer clusters: 6 of 10 clusters cover the control units
  (farthest register 35.7 um at global placement), and the other four went beside the reset block
  and the NE, NW and SE lane ports. No top was built on that lane yet.
* The hold buffer rise and the IR rise at the top (above) are not explained beyond what is said.
