Ditchling-BFP design review
===========================

The plan was reviewed before design work, by reading and arithmetic against the requirements. Each fault below was reported with a concrete failing case and has been fixed in the plan or in *Ditchling-BFP interface*. Rows DR-1 to DR-8 come from the first review. Rows R2-1 to R2-5 come from a second reading of the plan after those fixes, and nothing was run for either review.

Rows SE-1 to SE-10 come from a fourth reading, of the spare cell plan and the metal-only ECO method of release 1.3, made apart from their writing, against the requirements and the plan and with small experiments on the development build's databases, before the release build. The statuses give what the development build of that release showed, where the release build has not run yet.

Rows PW-1 to PW-4 come from a third reading, of the release 1.2 change that gives each SRAM a clock gate of its own and keeps the distributor's due row as its window number, made against the requirements and the plan by reading and arithmetic before any run of the change. Row PW-5 comes from the power table of the change's first build.

The first review also recomputed lane area and utilization, die size and aspect, pin counts, channel and PLL-side tracks, SRAM and port timing, the PLL control window, the IR split, scan chain lengths and sorting depths, and found them closing. It could not check two long single-cycle wires, which stay open (rows LW-1 and LW-2) until the first placement shows them.

The status gives the outcome of the covering test or run, and each status names the run it comes from. Bench results are from ``signoff run --only lock,design,bench,mutants`` at commit e8e8c99 (``build/verif2/mutants_top``) unless a status names a later sign-off run; the loop figures from ``make check-loop`` (``tests/loop/run_loop.sh``) on the RTL of commit 2bbcf7a, which the RTL freeze has kept since; the scan figures from the project's scan shift check (``runs/own_checks.rst``); and the long-wire slacks from the top placement recorded in ``runs/bfp_top_place_1.rst`` and from the routed top's sign-off runs. Rows whose status reads "release 1.0" come from the ``make signoff`` build of commit d76b273, with lane sign-off run 11 and top sign-off run 8 (``runs/release_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 22 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - A one-row beat followed by two-row beats. The reorder buffer paired rows across beat boundaries, so every later verdict beat carried keep bits of two different row beats.
     - The distributor stores an end-of-beat bit with each entry, and the reorder buffer sends one verdict beat for each row beat.
     - random beats run, each verdict beat checked against its row beat
     - passed: mixed run
   * - DR-2
     - high
     - All-pass keys at full rate need two probes a cycle in every lane. The queues fill, and with a registered ready on both sides of the lane boundary two more rows arrive at a full queue and are lost. The reorder buffer head never completes and the stream hangs.
     - Rows and configuration entries cross into a lane on credits (``row_credit``, ``cfg_credit``), with queues deeper than the credit round trip.
     - all-pass run, and the lane assertion that nothing arrives at a full queue
     - passed: all_pass run, assertion silent
   * - DR-3
     - high
     - The loop budget ended at the lane's order register and left out the result queue. With the queue full the window's last sampled result waited about eight cycles, and the loop reached 18 to 19 cycles.
     - Sampled results overtake the result queue, and the loop is counted until the first probe under the new order is sent to its bank (11 to 12 cycles).
     - selectivity loop simulation, result queue full, at 8 slots and at the chosen count
     - passed at 7 slots after the grant change of commit 2bbcf7a: 13, 11 and 12 cycles at worst in the three scenarios (runs/selectivity_loop.rst), and the same in ``make check-loop`` of release 1.0, whose two grant order scenarios read 11
   * - DR-4
     - high
     - A core reset while ``verdict_ready`` is low. The reorder buffer's gated valid bits were not clocked during the synchronous reset, kept their values, and sent old verdicts for new rows.
     - ``bfp_clock_gate`` ORs its domain's reset into its enable. The SRAM gates tie that input off, since the SRAM has no reset to see.
     - resets run (each reset alone in mid-traffic with ``verdict_ready`` low, then traffic), and the four-state reset simulation
     - passed: resets_alone and resets runs; four-state reset simulation of the synthesized netlists passes (``make check-reset``, release 1.0; Icarus cannot read the RTL's H3 table package, so the RTL itself is not run four-state)
   * - DR-5
     - high
     - With every lane port registered, ``scan_en`` reached the lane through two scan flops that themselves shifted, so lane flops mixed shift and capture and every lane chain failed.
     - Clock and test ports are not registered. ``scan_en`` and ``scan_mode`` are buffered nets, timed in mode ``scan``.
     - scan shift simulation through every chain at both levels
     - passed: all 4 lane chains (4,529 flops) and all 22 top chains (23,072 flops) through the lanes on the final netlists of release 1.0 (``make check-scan-lane``, ``make check-scan-top``, ``runs/release_1.rst``); build 2 had broken 16 chains at their ``scan_out`` port buffers
   * - DR-6
     - high
     - A clear and new pushes within 512 rows of a window close. The scheduled enable vector turned empty slots back on at its due row, and rows that passed every pushed filter were rejected.
     - A push or clear cancels the scheduled vector and the distributor's wait for it, and every applied vector is ANDed with the pushed mask.
     - clear and push before the due row run, checked against the model
     - passed: window run and restart case
   * - DR-7
     - medium
     - With W below 8 several enable vectors fell due at once, and out-of-order samples mixed two windows in one counter, so verdicts depended on lane timing.
     - W is at least 8, and a smaller write is ignored. Each filter has two pass counters, chosen by window parity.
     - backpressure W = 8 run, exact against the untimed model with lane timing varied by verdict backpressure, and a write of W below 8 that must be ignored
     - passed: backpressure run
   * - DR-8
     - medium
     - A PLL lock loss reset the core domain while the decoders and the writer on ``core_clk_out`` saw only a pause. Accepted rows lost their verdicts and later keep bits were misaligned.
     - ``core_rst_n_out`` carries the core reset out on the west edge, and the PLL integration note says the decoders and the writer drop their batch when it falls.
     - PLL drop run, checking ``core_rst_n_out`` and every verdict after relock
     - passed: pll run
   * - R2-1
     - high
     - A run of equal keys that pass both active filters, whose seeds put the key in one bank. All 16 row contexts want that bank, about five probes are in flight and eleven requests wait. Under rotating priority the first request under a new order is the most recently granted, waits behind about ten old requests, and the loop takes about 21 cycles.
     - The first request chosen under a new order wins the next grant for its bank in each lane (*Ditchling-BFP interface*, "Ordering where requests meet").
     - selectivity loop simulation with every row context waiting on one bank
     - passed at 7 slots after the grant change of commit 2bbcf7a: 11 cycles with every context on bank 0, 12 with the rows also ending with the window (``make check-loop`` at 7e90bd5, ``runs/selectivity_loop.rst``, and the same in release 1.0, where the bench also checks that the first request under a new order takes the next grant for its bank); before that change the second case read 16 cycles
   * - R2-2
     - high
     - A write of T lands while a sort is running, so whether the old or the new T disables a filter depends on timing, and verdicts no longer follow from the input stream.
     - ``SET_WINDOW`` and ``SET_THRESHOLD`` restart the window and cancel the scheduled vector, and leave the enable vector and order in force (*Ditchling-BFP interface*, "Statistics, sort and enable vectors").
     - the restart case in tests/cases (case replay run), and the configuration mid-stream run, which writes T and W mid-window
     - passed: window run and restart case
   * - R2-3
     - medium
     - ``core_clk_out`` had no defined phase against the row and verdict port registers, so the 0 ps and 355 ps port budgets could not be met or checked by the decoders and the writer.
     - The arrival of ``core_clk_out`` is constrained against the mean arrival at the west port registers at each corner, with the external insertion delay range for which both budgets hold (the constraints document).
     - sign-off timing at every corner, and flat timing across both levels
     - passed in flat timing on release 1.0: the edge leaves the pin 18.5 ps before the mean register arrival at SS and 14.1 ps after it at FF, against 30 ps (``make check-flat``, ``runs/release_1.rst``); build 2 read -36.4 ps at SS
   * - R2-4
     - high
     - Dealing resumed as soon as the configuration beat was sent, so a row could reach a lane before the lane had applied the write and be probed under the old configuration.
     - A lane returns a configuration credit only once the write has taken effect, and dealing resumes only when all four lanes have returned every credit (*Ditchling-BFP interface*, "Ordering where requests meet").
     - configuration mid-stream run
     - passed: config run
   * - R2-5
     - medium
     - The top IR run had no stated load for the four lanes. The SRAMs alone draw 4 x 8 x 2.5 = 80 mW, so a top run with unloaded lanes would show far too little drop and pass.
     - In the top IR run each ``bfp_lane`` carries its measured total power, including its 20 mW of SRAMs, at its M6 supply pins, and the run fails if any lane has no load (*Ditchling-BFP plan*, "Power grid and IR drop").
     - top IR run
     - passed: the ir group of top sign-off run 8 (release 1.0), with each lane loaded at its measured power; 0.27% on VDD and 0.76% on VSS at the PLL's supply pins (``make check-pll-ir``, ``runs/release_1.rst``); the lane's and the top's drops summed are 1.64% on VDD and 1.75% on VSS against 2.5% (``make check-ir-summary``)
   * - PW-1
     - high
     - The SRAM clock gate (an ICGx1 in ``bfp_clock_gate``) drives the SRAM's 25 fF clock pin alone. At SS with a 40 ps input edge its Liberty gives about 357 ps of output edge into 25 fF, over the 320 ps limit and past the 227 ps to which the SRAM's view is characterised. Nothing in the flow would repair it, since clock gates are on the cells not to use and repair leaves clock nets alone.
     - The lane's floorplan script puts each SRAM's gate at the x4 drive (``ICGx4_ASAP7_75t_R``, about 110 ps into 30 fF at SS) before placement.
     - lane sign-off electrical group, and the gate list the clock tree stage writes (``4_sram_clocks.txt``)
     - passed in the release 1.2 build (f9c6ee6): lane sign-off ``electrical`` 13 of 13 items, worst slew 253.4 ps at SS on another net; the clock tree stage lists each SRAM gate as ``ICGx4_ASAP7_75t_R`` with no buffer below it, 1.9 to 23.7 um from its SRAM (first build, ff89daf)
   * - PW-2
     - low
     - The plan and the flow said that the SRAM gate is a sink of the register tree. The tree builder takes every clock gate as a sink of its macro tree, so the SRAM clock and the clocks of its address and read-data registers, which have buffers below their gates, do not arrive together.
     - The plan states the difference, and hold repair on the SRAM inputs takes it up, as it did for the 50 ps SRAM hold before.
     - lane sign-off hold at FF, and the SRAM input hold read in a session of our own
     - passed in the release 1.2 build: lane hold +6.7 ps at FF in sign-off; worst SRAM input hold +21.8 ps at FF in a session of our own; the SRAM gates' group mean 262.2 ps at SS against 273.6 ps over all sinks (``make report-lane-clock-groups``, ``runs/release_1_2.rst``)
   * - PW-3
     - low
     - With every SRAM behind a gate, the flow's old path that hung an SRAM clock pin on a buffer beside the nearest leaf of the ungated tree could only be reached if the tree builder put a buffer between a gate and its SRAM, and it would then have moved that SRAM onto the ungated tree without a word, at about 2.7 mW a bank.
     - The old path is gone. The flow stops (FLW-927) if an SRAM clock pin is not below a clock gate through buffers only, at the floorplan and after the clock tree.
     - the lane's clock tree stage
     - passed: the clock tree stage reads FLW-922, 8 SRAM clock pins below gates of their own, in both builds of the change; FLW-927 seen stopping on the release 1.1 databases
   * - PW-4
     - low
     - The comment in ``bfp_bank_ram`` said that the macro drives X after an idle cycle. With the clock gated the macro holds its last read word. It drives X only after an edge without chip enable, which the gate lets through in reset and in scan shift.
     - Comment corrected.
     - none needed
     - done
   * - PW-5
     - low
     - The SRAM gate, like every ``bfp_clock_gate``, opened in reset. The workload holds ``rst_n`` low in 3.8% of its cycles, so each SRAM clock pin still saw 2.995 mW times 3.8%, 0.9 mW a lane, in the first build of the change (SRAM gates open in 13.7% of the cycles against a chip enable of 10.8%).
     - The SRAM gate's reset input is tied off, so it opens only for an access. The SRAM has no reset, and the registers around it keep their own gates' reset term.
     - lane sign-off power, bench and gate-level simulation from all-ones and random starts
     - passed in the release 1.2 build: SRAM gates open in 10.6% to 11.5% of the cycles, each within 0.1 points of its chip enable share; SRAM clock pins 2.63 mW a lane (first build: 3.28 mW); gate-level simulation 24 of 24 at both levels (``runs/power_1_2.rst``)
   * - LW-1
     - open
     - Station 1 to station 2 is a single-cycle wire of about 320 um at 1 GHz, which the plan's arithmetic cannot close by itself.
     - Repeaters on M5 or M7 along the spine, and a full fabric cycle for the wire.
     - timing of the first placement
     - placed: about 330 um, +513 ps slack at SS; routed: met, since the top's worst setup slack at SS is +11.5 ps (top sign-off run 8, release 1.0)
   * - LW-2
     - open
     - The statistics block to the southern lanes' order pins is a single-cycle wire of about 190 um at 1.125 GHz, inside the selectivity loop.
     - Repeaters along the spine. A retimed stage would cost one loop cycle, which the 14-cycle budget can take.
     - timing of the first placement
     - placed: worst +129.7 ps at SS; routed: met, since the top's worst setup slack at SS is +11.5 ps (top sign-off run 8, release 1.0)
   * - SE-1
     - high
     - The ECO's sign-off configuration named M1 to M7 and V1 to V6 as the ``[frozen]`` layers. Sign-off reads that list as the layers that must not change, so every net the ECO routes again would fail the check.
     - The frozen layers are the supply mesh (M8, M9, V7, V8), and the clock tree is kept as well.
     - ECO sign-off, group ``frozen``
     - passed on the development build: ``frozen`` 10 of 10 in the ECO's sign-off run, cells added, removed, resized and moved 0, 88 nets rerouted, M8, M9, V7 and V8 unchanged (``runs/spares_eco_1.rst``)
   * - SE-2
     - high
     - The lane's floorplan check, which CI runs, counted every scan flop that is on no chain as a miss, so the 12 spare flops failed it.
     - The floorplan check and the scan shift check count spare flops apart and fail if one is on a chain. The floorplan check's self-test plants a spare flop into chain 0.
     - ``make lane-check-floorplan`` and its self-test, ``make check-scan-lane``, ``check-scan-top``
     - passed on the development build's placed lane: 12 spare flops off the chains, and the planted one fails the check
   * - SE-3
     - high
     - The map found changed registers on random values only. With the threshold compare turned from ``>`` to ``>=`` beside the patch, it mapped the 14 bits of T and passed, since the compare differs only when a count equals T.
     - Every point that random values leave unchanged (register, clock gate and macro inputs, output ports) is proved equal by ABC's ``cec``, and a change at a clock gate, macro input or port stops the map.
     - ``make eco-map-self-test``, which plants that compare change
     - passed: the planted change stops the map ("Networks are NOT EQUIVALENT"); on the release 1.3 patch 6,586 points are proved unchanged and 14 registers mapped
   * - SE-4
     - high
     - Each cluster holds two AND2, the patch needs 14, and the stage took the nearest free spare of the one kind with no bound on distance: the last bits of T would have gone to spares about 100 um from their registers.
     - A gate may also be built as a NAND2 with an inverter or an inverter with a NOR2, always inside one cluster, the cheapest by distance and cell count, and the stage stops at a cluster more than 80 um from its register.
     - ``make eco-route`` report, ECO sign-off timing
     - passed on the development build: 14 gates on 22 spares of three clusters, 2.5 to 31.0 um from their registers; the changed paths keep +123.3 ps of setup at SS and +78.5 ps of hold at FF, and the ECO's sign-off slack group passes
   * - SE-5
     - low
     - The distance rule was measured to a cluster's centre and aimed only a bin's diagonal inside the limit, so a lane register stood 25.1 um from the farthest cell of its nearest cluster against 25 um.
     - The rule counts the farthest cell of the cluster, the cover aims 5 um further inside, and the distances are 30 um in the lane and 45 um at the top.
     - ``make handoff`` spare list
     - passed on the development build's clock tree databases: lane 25.1 um (30 allowed), top 38.7 um (45 allowed)
   * - SE-6
     - low
     - The spare inverter for a missing polarity was wired from the leaf's driver, not from the copy nearest the cluster, and one inverter served every cluster.
     - Each cluster takes its own inverter from the nearest copy of the other polarity.
     - reading of ``flow/bfp_top/eco_spares.tcl``; the release 1.3 patch needs no such inverter
     - fixed, not exercised by the release 1.3 patch
   * - SE-7
     - low
     - A second ECO on a patched database would take spares that the first one used, since spares were chosen by name.
     - A spare counts as free only while its inputs are on its cluster's tie nets.
     - the spare list's used column, reading of the stage
     - fixed, not exercised: no second ECO has been run
   * - SE-8
     - low
     - A macro bus pin as the gate's signal (``u_lane_nw/result_filter_pass[3]``) did not parse.
     - Pin names may hold brackets.
     - reading of the stage
     - fixed, not exercised by the release 1.3 patch
   * - SE-9
     - low
     - The checks of the ECO did not all read the ECO: the selectivity loop ran on the frozen RTL, and the map, layer and spare list self-tests ran in no build.
     - The loop runs on the patched copy in the ECO's checks, and ``make signoff`` runs the three self-tests.
     - ``make eco-layout-checks``, ``make eco-self-tests``
     - passed on the development build: the loop on the patched copy passes; the self-tests' results are in ``runs/spares_eco_1.rst``. Release 1.3's change now stands in the RTL, so from 1aa1222 the ECO stages and their checks are outside ``make signoff`` and CI, and run at 854fb77
   * - SE-10
     - low
     - The lane carries 240 spares, but the ECO stage works on the top's database only.
     - Kept: a lane change would also mean new lane views and a new top sign-off. *Chip integration* says so.
     - none
     - open
