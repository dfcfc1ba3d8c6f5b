Power at release 1.1
====================

These tables are the workload power of the release 1.1 build (commit 8049e98), read from the lane
and top sign-off runs of that build (its ``build/signoff/bfp_lane`` and ``build/signoff/bfp_top``,
kept at ``/var/cache/ditchling-bfp/rel12-build/signoff``). The two level sections at the end are
generated text, the output of ``scripts/power_table.py`` on those folders (``make report-power``
writes the same into ``build/power``), and are not edited by hand.

The lane
--------

The lane draws 51.80 mW on the workload, and 45.03 mW of it is the eight SRAMs. The fixed 2.5 mW
a bank that the specification counts makes 20.00 mW, and the SRAM clock pins make 23.96 mW. The
SRAM's Liberty charges 1.345 pJ on every edge of its clock pin whatever the chip enable, and at
release 1.1 each SRAM clock pin sees every edge of ``clk`` (2.227e9 transitions a second), so each
bank pays 3.0 mW for its clock alone. Access through the other pins is 0.04 mW for all eight, and
leakage 1.03 mW. The workload asserts ``ce_in`` in 10.5% to 11.4% of the time in each bank, close
to the plan's 0.96 probes a cycle over eight banks. An SRAM clock that ran only in the cycles that
use the bank would bring the clock pins down by about that ratio, to roughly 3 mW a lane. That is
arithmetic on these tables, not a run.

The standard cells take the other 6.77 mW. The clock tree is 2.45 mW, the register clock pins
1.67 mW by our estimate and the rest of the registers 0.66 mW, combinational logic 1.43 mW, flow
buffers 0.41 mW and hold buffers 0.15 mW. Of the 4,529 registers, 3,668 sit behind one of the 69
clock gates. The bank gates are open 12.4% to 14.2% of the cycles and the row context gates 2.7%
to 7.4%. The 861 registers behind no gate, mostly in the row contexts (352) and the grant (331),
take 1.20 mW of the 1.67 mW of register clock-pin power.

The top
-------

The top draws 235.85 mW. The four lanes count at their own 51.80 mW each (207.21 mW), and the PLL
at 6.00 mW, which is the 3.00 mW that its Liberty books (0.6 mW static and 9.6 pJ on each
``ref_clk`` edge) plus the 3.0 mW that sign-off adds for each ``bfp_pll``. The PLL's 3 mW is
therefore counted twice, as *Chip integration*, section "Estimates and approximations", says for
the IR run. The top's own cells take the remaining 22.64 mW.

Flow buffers are the largest part of that at 7.05 mW. Of these, 4.35 mW are the 2,332 buffers on
the fabric bus that the netlist gives to ``u_station_south``. About 3.4 mW of them lie between
station 2 and the south pins, with the 544 output buffers, and 0.9 mW on the run down the spine
into station 2, whose buffers drive station 2's registers. Register clock pins (4.75 mW) and the clock tree (4.73 mW)
come next. The 1,090 registers on ``fab_clk`` (both stations and the fabric reset synchronizer)
have no gate, as the plan intends, and take 1.37 mW of clock-pin power. In the core domain 1,639
registers have no gate either, most of them in the reorder buffer (856) and the statistics (350).
The 13 gates at the top are open from 10.3% (lane configuration) to 91.0% (west beat gate), with
the distributor entries at 24.8% and the lane row gates at 41.6% to 44.5%.

Method and limits
-----------------

* The split of each register's internal power into its clock pin and the rest is an estimate,
  made without the standard-cell Liberty. For each register type the energy of one clock edge is
  the median, over the registers whose output never toggles, of internal power over clock-pin
  transitions (0.627 fJ for ``SDFHx1_ASAP7_75t_L`` in the lane). Types with no such register use
  their smallest ratio. The estimate leaves 607 registers in the lane and 1,207 at the top with a
  data part slightly below zero (0.011 and 0.042 mW in all). It was not compared with the
  standard-cell Liberty.
* Sign-off's own clock, sequential and combinational figures equal our clock tree, register and
  remaining rows to the digit at both levels (lane 2.450, 2.335 and 1.985 mW, top 4.728, 7.286
  and 10.631 mW), which cross-checks the clock tracing and the register count.
* Every cell without a name of the RTL was given a unit through the netlist, so no cell stayed
  unattributed at either level. Ties between members of one group go to the group as shared
  logic. Ties between other units go to the first by name, 312 cells of 0.18 mW in the lane and
  108 cells of 0.17 mW at the top.
* The timer does not charge the energies that the SRAM's Liberty gives inside a bus group
  (``addr_in`` and ``wd_in``). By the Liberty's 0.013 pJ and the workload's activity they would add
  0.041 mW to each SRAM, 0.33 mW a lane, which no figure here holds.
* The SRAM power rests on the typical-only SRAM model and the top's on the lane's own run, so both
  are estimates. The activity comes from a simulation without cell delays, so glitch power is not
  counted.

Self-test
---------

``make report-power-self-test`` builds a small run of its own and bad copies of it in a temporary
folder, and each copy must fail::

    good sample run: passes
    instances.tsv with a truncated line: fails as it should (RUN/power/instances.tsv:4: unparsed line 'u_core.state[0]$_DFF_P_\tSDFHx1_ASAP7_75t_R\t8e-07')
    no activity for a register clock pin: fails as it should (register u_core.state[1]$_DFF_P_ has no clock-pin activity (u_core.state[1]$_DFF_P_.CLK is not in activity/activity.tcl))
    an activity line cut short: fails as it should (RUN/activity/activity.tcl:10: unparsed line 'set "::so::activity(u_core.u_ram.clk)" {')
    report.json without power_mw: fails as it should (RUN/report.json: no figure power_mw)
    power_mw 1% above the table: fails as it should (power_mw is 4.659 mW in report.json and 4.613 mW in the table)
    macro_power_mw 1% below the table: fails as it should (macro_power_mw is 4.556 mW in report.json and 4.602 mW in the table)
    no netlist: fails as it should (missing file RUN/layout/final.v)
    POWER SELF-TEST PASS: the good run passed and all 7 bad runs failed

.. The sections below are generated by scripts/power_table.py. Do not edit them by hand.

bfp_lane
--------

Run folder /var/cache/ditchling-bfp/rel12-build/signoff/bfp_lane, with the fixed counts of
signoff/bfp_lane.limits.toml.

Power by kind
~~~~~~~~~~~~~

The workload's power is 51.80 mW. The clock tree holds the clock gates and every buffer and inverter
on a clock net, found from each clock pin back to its root. Register and SRAM power is split between
the clock pin and the rest as shown further down. The columns internal, switching and leakage are
sign-off's own figures for each instance. The column fixed holds what sign-off adds for macros: 2.5
mW for each fakeram_256x64.

=========================  =========  ===========  ============  ==========  ========  ========  =======
Kind                       Instances  Internal mW  Switching mW  Leakage mW  Fixed mW  Total mW  Share %
=========================  =========  ===========  ============  ==========  ========  ========  =======
clock tree                      1067        1.364         1.080       0.006     0.000     2.450      4.7
register clock pins             4529        1.673         0.000       0.000     0.000     1.673      3.2
register data                               0.519         0.131       0.013     0.000     0.663      1.3
combinational logic            16755        0.699         0.694       0.033     0.000     1.427      2.8
hold buffers                    4578        0.102         0.049       0.000     0.000     0.152      0.3
other flow buffers              1624        0.087         0.315       0.004     0.000     0.406      0.8
SRAM clock pins                    8       23.960         0.000       0.000     0.000    23.960     46.3
SRAM access                                 0.023         0.017       0.000     0.000     0.040      0.1
SRAM leakage                                0.000         0.000       1.031     0.000     1.031      2.0
SRAM fixed count                            0.000         0.000       0.000    20.000    20.000     38.6
fill, tap and decap cells      44273        0.000         0.000       0.000     0.000     0.000      0.0
total                          72834       28.427         2.286       1.088    20.000    51.802    100.0
=========================  =========  ===========  ============  ==========  ========  ========  =======

Reconciliation
~~~~~~~~~~~~~~

Every judged figure must agree with the table within 0.1%. The macro figure is the sum of the macro
rows above. Sign-off groups clock, sequential and combinational power by what the timer sees on each
output (clock gates and tree cells carry a clock, registers are sequential, and fill, hold and flow
buffers are combinational), so those three are shown beside our clock tree, our two register rows
and the rest, only for comparison.

======================  ==============  ========  ============  ==========
Figure                  report.json mW  Table mW  Difference %  Verdict
======================  ==============  ========  ============  ==========
power_mw                        51.802    51.802        -0.000  pass
internal_power_mw               28.427    28.427        -0.000  pass
switching_power_mw               2.286     2.286        +0.000  pass
leakage_power_mw                 1.088     1.088        +0.000  pass
macro_power_mw                  45.032    45.032        -0.000  pass
clock_power_mw                   2.450     2.450        -0.000  not judged
sequential_power_mw              2.335     2.335        -0.000  not judged
combinational_power_mw           1.985     1.985        -0.000  not judged
======================  ==============  ========  ============  ==========

Leakage by threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Standard cells are counted by the suffix of their name, fill, tap and decap cells included. Leakage
is at the sign-off power corner.

======================  =========  ==========  =======
Class                   Instances  Leakage mW  Share %
======================  =========  ==========  =======
RVT (_R)                    38218       0.002      0.1
LVT (_L)                    28246       0.020      1.9
SLVT (_SL)                   6362       0.035      3.2
macros (their Liberty)          8       1.031     94.7
total                       72834       1.088    100.0
======================  =========  ==========  =======

Register clock pins
~~~~~~~~~~~~~~~~~~~

The split of a register's internal power between its clock pin and the rest is an estimate, because
the timer gives one internal power for each instance. For each register type we take the registers
whose output never toggles in the workload, divide each one's internal power by the transitions on
its clock pin, and use the median as the energy of one clock transition. Every register of that type
is then charged that energy times its own clock-pin transitions as clock-pin power. The rest of its
internal power, its switching power and its leakage are its data part. Note that a quiet register
still sees its D and scan pins move, so the estimate leans slightly high.

===================  =========  =====  =================  ============  =============  ====================================
Register type        Registers  Quiet  fJ per clock edge  Quiet lowest  Quiet highest  Taken from
===================  =========  =====  =================  ============  =============  ====================================
SDFHx1_ASAP7_75t_L        4509    623              0.627         0.542          4.965  median of quiet registers
SDFHx1_ASAP7_75t_R          19      0              0.814         0.814          0.814  minimum over all (no quiet register)
SDFHx2_ASAP7_75t_SL          1      0              0.755         0.755          0.755  minimum over all (no quiet register)
===================  =========  =====  =================  ============  =============  ====================================

* For 607 registers the estimated clock-pin power is above their whole internal power, by 0.011 mW
  in all, so their data part is slightly below zero. Their energy for a clock edge lies just under
  the median.

Power by unit
~~~~~~~~~~~~~

A unit is the first name of an instance's hierarchical path, and units that differ only in an index
or a lane position are also summed as a group (the group row comes first). Registers at the level's
own top are its port registers. Cells that the synthesis or the flow named (such as _12345_,
place123, hold45 or clkbuf_0_clk) are given to a unit through the netlist. Such a cell goes to the
unit that most of the named instances it drives belong to, counting through other such cells, or
failing that to the unit that most of its drivers belong to. Clock tree cells and hold buffers get a
unit the same way. The column attributed counts these cells.

Of the unnamed cells, 23504 were given a unit by their loads and 396 by their drivers. 0 cells
(0.000 mW) stayed unattributed. Fill, tap and decap cells have no signal pins and are listed on
their own.

A tie between members of one group goes to the group as shared logic (459 cells, 0.425 mW, the rows
marked shared), and a tie between other units to the first by name (312 cells, 0.182 mW).

The clock gate wrappers at the level's top (u_cfg_input_gate, u_order_gate, u_row_input_gate) are
given to the unit they clock.

=========================  =========  ==========  =========  ============  =============  =========  ==============  ========  =======
Unit                       Instances  Attributed  Registers  Registers mW  Clock tree mW  Macros mW  Other cells mW  Total mW  Share %
=========================  =========  ==========  =========  ============  =============  =========  ==============  ========  =======
g_bank[*] (8)                   6561        5497       1032         0.363          0.665     45.032           0.594    46.654     90.1
g_bank[0]                        324         191        129         0.046          0.097      5.628           0.019     5.790     11.2
g_bank[1]                        328         195        129         0.046          0.077      5.631           0.019     5.773     11.1
g_bank[2]                        358         225        129         0.045          0.058      5.628           0.016     5.747     11.1
g_bank[3]                        376         243        129         0.043          0.043      5.629           0.016     5.731     11.1
g_bank[4]                        415         282        129         0.044          0.095      5.628           0.018     5.785     11.2
g_bank[5]                        392         259        129         0.048          0.048      5.629           0.018     5.743     11.1
g_bank[6]                        417         284        129         0.044          0.060      5.628           0.022     5.755     11.1
g_bank[7]                        347         214        129         0.048          0.063      5.630           0.018     5.758     11.1
g_bank[*] shared                3604        3604          0         0.000          0.124      0.000           0.449     0.573      1.1
g_context[*] (16)               7193        5641       1536         0.807          0.607      0.000           0.388     1.802      3.5
g_context[0]                     356         259         96         0.054          0.076      0.000           0.012     0.143      0.3
g_context[1]                     339         242         96         0.054          0.023      0.000           0.011     0.088      0.2
g_context[2]                     342         245         96         0.054          0.034      0.000           0.010     0.098      0.2
g_context[3]                     374         277         96         0.054          0.036      0.000           0.014     0.103      0.2
g_context[4]                     372         275         96         0.053          0.048      0.000           0.011     0.112      0.2
g_context[5]                     355         258         96         0.053          0.022      0.000           0.010     0.085      0.2
g_context[6]                     432         335         96         0.053          0.034      0.000           0.013     0.100      0.2
g_context[7]                     374         277         96         0.053          0.019      0.000           0.010     0.082      0.2
g_context[8]                     409         312         96         0.052          0.031      0.000           0.010     0.092      0.2
g_context[9]                     372         275         96         0.050          0.021      0.000           0.009     0.080      0.2
g_context[10]                    364         267         96         0.048          0.042      0.000           0.005     0.094      0.2
g_context[11]                    421         324         96         0.046          0.017      0.000           0.004     0.067      0.1
g_context[12]                    364         267         96         0.045          0.016      0.000           0.003     0.065      0.1
g_context[13]                    356         259         96         0.046          0.029      0.000           0.003     0.078      0.2
g_context[14]                    424         327         96         0.046          0.027      0.000           0.003     0.077      0.1
g_context[15]                    384         287         96         0.046          0.017      0.000           0.004     0.066      0.1
g_context[*] shared             1155        1155          0         0.000          0.116      0.000           0.255     0.371      0.7
u_grant                         5264        4933        331         0.482          0.579      0.000           0.206     1.268      2.4
u_config                        2573        1876        650         0.103          0.192      0.000           0.311     0.606      1.2
port registers                  1369        1115        254         0.180          0.152      0.000           0.096     0.428      0.8
u_row_queue                     1473         863        602         0.186          0.125      0.000           0.029     0.340      0.7
g_port[*] (2)                   3024        2934         90         0.156          0.056      0.000           0.102     0.314      0.6
g_port[0]                        127          82         45         0.084          0.022      0.000           0.006     0.113      0.2
g_port[1]                        120          75         45         0.072          0.034      0.000           0.004     0.109      0.2
g_port[*] shared                2777        2777          0         0.000          0.000      0.000           0.092     0.092      0.2
u_hash1                          610         581          0         0.000          0.000      0.000           0.209     0.209      0.4
u_result                         494         460         34         0.057          0.073      0.000           0.049     0.179      0.3
fill, tap and decap cells      44273           0          0         0.000          0.000      0.000           0.000     0.000      0.0
total                          72834       23900       4529         2.335          2.450     45.032           1.985    51.802    100.0
=========================  =========  ==========  =========  ============  =============  =========  ==============  ========  =======

Clock gates
~~~~~~~~~~~

A gate's enabled share is the transitions on its GCLK pin over those of its root clock in the
workload. Each register and SRAM counts behind the nearest gate on its clock path. Clock-pin and
data power are as estimated above, and the last column holds the gate cell and the tree cells below
it. Gates whose names differ only in an index or a lane position form one row.

Root clocks and their transitions per second: clk 2.227e+09. The root with the most transitions
(clk) is the main clock.

============================================  =====  ====  ===========  ============  ===========  =========  =====  ============  =======  ================
Gates                                         Count  Root  Share min %  Share mean %  Share max %  Registers  SRAMs  Clock pin mW  Data mW  Gate and tree mW
============================================  =====  ====  ===========  ============  ===========  =========  =====  ============  =======  ================
g_bank[*].u_bank.u_address_gate.u_icg             8  clk          13.3          13.7         14.2        208      0         0.040    0.038             0.044
g_bank[*].u_bank.u_data_gate.u_icg                8  clk          12.4          12.7         13.3        656      0         0.117    0.087             0.122
g_bank[*].u_bank.u_read_gate.u_icg                8  clk          12.4          12.7         13.3        144      0         0.026    0.016             0.035
g_context[*].u_context.u_row_gate.u_icg          16  clk           2.7           5.3          7.4       1184      0         0.088    0.218             0.127
u_cfg_input_gate.u_icg                            1  clk          10.3          10.3         10.3         78      0         0.011    0.007             0.012
u_config.g_filter[*].u_descriptor_gate.u_icg      7  clk           2.7           2.7          2.7        119      0         0.005    0.001             0.009
u_config.g_filter[*].u_seed_gate.u_icg            7  clk           2.7           2.7          2.7        203      0         0.008    0.030             0.014
u_config.u_queue.g_entry[*].u_gate.u_icg          4  clk           4.6           4.6          4.6        312      0         0.020    0.016             0.022
u_order_gate.u_icg                                1  clk           2.8           2.8          2.8         28      0         0.001    0.000             0.001
u_row_input_gate.u_icg                            1  clk          44.5          44.5         44.5        144      0         0.089    0.064             0.108
u_row_queue.g_entry[*].u_gate.u_icg               8  clk           7.9           7.9          7.9        592      0         0.066    0.103             0.078
============================================  =====  ====  ===========  ============  ===========  =========  =====  ============  =======  ================

Registers behind no gate
~~~~~~~~~~~~~~~~~~~~~~~~

These registers are clocked on every edge of their root. Units are grouped as above.

==============  ====  =========  ============  =======
Unit            Root  Registers  Clock pin mW  Data mW
==============  ====  =========  ============  =======
g_context[*]    clk         352         0.492    0.010
u_grant         clk         331         0.462    0.020
g_port[*]       clk          90         0.126    0.030
u_result        clk          34         0.047    0.010
g_bank[*]       clk          24         0.034    0.007
u_config        clk          16         0.023    0.001
u_row_queue     clk          10         0.014    0.004
port registers  clk           4         0.006    0.001
total                       861         1.203    0.083
==============  ====  =========  ============  =======

* 3668 registers sit behind a gate and 861 behind none.
* Every register behind no gate sees its root's clock transitions within 1%.

SRAMs
~~~~~

The SRAM's Liberty charges its clock pin on every edge, whatever the chip enable. The clock-pin
power is that energy times the pin's transitions (fakeram_256x64 clk 1.345 pJ a transition). Access
is the rest of its internal power and its switching power. The column ce_in high is the share of
workload time in which the chip enable was asserted, which is close to the share of cycles that read
or wrote the bank.

As a check, the SRAM's internal power is also summed from the Liberty energies of its scalar pins
and their activity, and must agree with the timer's figure within 1%. The timer does not charge the
energies that the Liberty gives inside a bus group (addr_in and wd_in here). By the same energies
and activity they would add 0.041 mW to each SRAM, which none of these figures holds.

============================  =============  ============  ============  =========  ==========  ========  ========
Instance                      Clock edges %  ce_in high %  Clock pin mW  Access mW  Leakage mW  Fixed mW  Total mW
============================  =============  ============  ============  =========  ==========  ========  ========
g_bank[0].u_bank.u_ram.u_ram          100.0          10.8         2.995      0.004       0.129     2.500     5.628
g_bank[1].u_bank.u_ram.u_ram          100.0          10.8         2.995      0.007       0.129     2.500     5.631
g_bank[2].u_bank.u_ram.u_ram          100.0          11.1         2.995      0.004       0.129     2.500     5.628
g_bank[3].u_bank.u_ram.u_ram          100.0          10.5         2.995      0.005       0.129     2.500     5.629
g_bank[4].u_bank.u_ram.u_ram          100.0          10.7         2.995      0.004       0.129     2.500     5.628
g_bank[5].u_bank.u_ram.u_ram          100.0          11.0         2.995      0.005       0.129     2.500     5.629
g_bank[6].u_bank.u_ram.u_ram          100.0          10.5         2.995      0.004       0.129     2.500     5.628
g_bank[7].u_bank.u_ram.u_ram          100.0          11.4         2.995      0.006       0.129     2.500     5.630
============================  =============  ============  ============  =========  ==========  ========  ========

Largest items
~~~~~~~~~~~~~

Registers and clock gates are grouped by name with every index taken out (u_grant.bank_request[*]
holds 128 registers), macros are listed one by one with their fixed power, and the remaining cells
are grouped by kind and unit.

====  ===================================  ===================  =========  =====  =======
Rank  Item                                 Kind                 Instances     mW  Share %
====  ===================================  ===================  =========  =====  =======
1     g_bank[1].u_bank.u_ram.u_ram         SRAM                         1  5.631     10.9
2     g_bank[7].u_bank.u_ram.u_ram         SRAM                         1  5.630     10.9
3     g_bank[5].u_bank.u_ram.u_ram         SRAM                         1  5.629     10.9
4     g_bank[3].u_bank.u_ram.u_ram         SRAM                         1  5.629     10.9
5     g_bank[2].u_bank.u_ram.u_ram         SRAM                         1  5.628     10.9
6     g_bank[0].u_bank.u_ram.u_ram         SRAM                         1  5.628     10.9
7     g_bank[6].u_bank.u_ram.u_ram         SRAM                         1  5.628     10.9
8     g_bank[4].u_bank.u_ram.u_ram         SRAM                         1  5.628     10.9
9     clock tree of g_bank[*]              clock tree                 229  0.647      1.2
10    clock tree of g_context[*]           clock tree                 325  0.599      1.2
11    clock tree of u_grant                clock tree                  76  0.579      1.1
12    combinational logic of g_bank[*]     combinational logic       3867  0.333      0.6
13    combinational logic of u_config      combinational logic        986  0.301      0.6
14    combinational logic of g_context[*]  combinational logic       3493  0.270      0.5
15    other flow buffers of g_bank[*]      other flow buffers         649  0.232      0.4
16    combinational logic of u_hash1       combinational logic        610  0.209      0.4
17    combinational logic of u_grant       combinational logic       4469  0.189      0.4
18    u_grant.bank_request[*]              registers                  128  0.184      0.4
19    clock tree of u_config               clock tree                 163  0.183      0.4
20    u_grant.context_mask[*]              registers                  128  0.178      0.3
====  ===================================  ===================  =========  =====  =======

Notes
~~~~~

* SDFHx1_ASAP7_75t_R has no register whose output stands still, so its clock-pin energy is the
  minimum over its registers, which is an upper bound for the quietest one.
* SDFHx2_ASAP7_75t_SL has no register whose output stands still, so its clock-pin energy is the
  minimum over its registers, which is an upper bound for the quietest one.
* Cells named by the flow, by prefix: hold 4578, place 1174, clkbuf 517, clkload 348, input 255,
  rebuffer 138, clkbuf_leaf 101, delaybuf 21, output 20, clone 14, wire 11, g_bank 8, load_slew 6,
  scan_in 4, scan_out 4, bfp_port_delay 2.
* Combinational logic holds the synthesized cells and also the flow's clones and tie cells. Other
  flow buffers are buffers and inverters that the flow inserted outside the clock tree and hold
  repair (input, output, place, rebuffer, wire, split, load_slew, port buffers).
* Activity comes from a simulation without cell delays, so glitch power is not counted.

bfp_top
-------

Run folder /var/cache/ditchling-bfp/rel12-build/signoff/bfp_top, with the fixed counts of
signoff/bfp_top.limits.toml.

Power by kind
~~~~~~~~~~~~~

The workload's power is 235.85 mW. The clock tree holds the clock gates and every buffer and
inverter on a clock net, found from each clock pin back to its root. Register and SRAM power is
split between the clock pin and the rest as shown further down. The columns internal, switching and
leakage are sign-off's own figures for each instance. The column fixed holds what sign-off adds for
macros: 3 mW for each bfp_pll, and 51.802 mW for each bfp_lane, the power_mw of its own run
(/var/cache/ditchling-bfp/rel12-build/signoff/bfp_lane).

=========================  =========  ===========  ============  ==========  ========  ========  =======
Kind                       Instances  Internal mW  Switching mW  Leakage mW  Fixed mW  Total mW  Share %
=========================  =========  ===========  ============  ==========  ========  ========  =======
clock tree                       918        2.462         2.262       0.004     0.000     4.728      2.0
register clock pins             4956        4.749         0.000       0.000     0.000     4.749      2.0
register data                               1.529         0.995       0.013     0.000     2.537      1.1
combinational logic            13710        0.550         1.811       0.018     0.000     2.380      1.0
hold buffers                    3099        0.615         0.589       0.000     0.000     1.205      0.5
other flow buffers              5491        1.838         5.202       0.007     0.000     7.046      3.0
bfp_lane at its own run            4        0.000         0.000       0.000   207.207   207.207     87.9
bfp_pll from its Liberty           1        2.399         0.003       0.600     0.000     3.002      1.3
bfp_pll fixed count                         0.000         0.000       0.000     3.000     3.000      1.3
fill, tap and decap cells     148825        0.000         0.000       0.000     0.000     0.000      0.0
total                         177004       14.142        10.862       0.643   210.207   235.853    100.0
=========================  =========  ===========  ============  ==========  ========  ========  =======

Reconciliation
~~~~~~~~~~~~~~

Every judged figure must agree with the table within 0.1%. The macro figure is the sum of the macro
rows above. Sign-off groups clock, sequential and combinational power by what the timer sees on each
output (clock gates and tree cells carry a clock, registers are sequential, and fill, hold and flow
buffers are combinational), so those three are shown beside our clock tree, our two register rows
and the rest, only for comparison.

======================  ==============  ========  ============  ==========
Figure                  report.json mW  Table mW  Difference %  Verdict
======================  ==============  ========  ============  ==========
power_mw                       235.853   235.853        -0.000  pass
internal_power_mw               14.142    14.142        -0.000  pass
switching_power_mw              10.862    10.862        +0.000  pass
leakage_power_mw                 0.643     0.643        +0.000  pass
macro_power_mw                 213.209   213.209        -0.000  pass
clock_power_mw                   4.728     4.728        -0.000  not judged
sequential_power_mw              7.286     7.286        -0.000  not judged
combinational_power_mw          10.631    10.631        -0.000  not judged
======================  ==============  ========  ============  ==========

Leakage by threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Standard cells are counted by the suffix of their name, fill, tap and decap cells included. Leakage
is at the sign-off power corner.

======================  =========  ==========  =======
Class                   Instances  Leakage mW  Share %
======================  =========  ==========  =======
RVT (_R)                    54667       0.001      0.2
LVT (_L)                   117196       0.022      3.4
SLVT (_SL)                   5136       0.019      3.0
macros (their Liberty)          5       0.600     93.4
total                      177004       0.643    100.0
======================  =========  ==========  =======

Register clock pins
~~~~~~~~~~~~~~~~~~~

The split of a register's internal power between its clock pin and the rest is an estimate, because
the timer gives one internal power for each instance. For each register type we take the registers
whose output never toggles in the workload, divide each one's internal power by the transitions on
its clock pin, and use the median as the energy of one clock transition. Every register of that type
is then charged that energy times its own clock-pin transitions as clock-pin power. The rest of its
internal power, its switching power and its leakage are its data part. Note that a quiet register
still sees its D and scan pins move, so the estimate leans slightly high.

==================  =========  =====  =================  ============  =============  ====================================
Register type       Registers  Quiet  fJ per clock edge  Quiet lowest  Quiet highest  Taken from
==================  =========  =====  =================  ============  =============  ====================================
SDFHx1_ASAP7_75t_L       4947    398              0.627         0.625          0.628  median of quiet registers
SDFHx1_ASAP7_75t_R          2      0              0.869         0.869          0.869  minimum over all (no quiet register)
SDFLx1_ASAP7_75t_L          7      0              0.625         0.625          0.625  minimum over all (no quiet register)
==================  =========  =====  =================  ============  =============  ====================================

* For 1207 registers the estimated clock-pin power is above their whole internal power, by 0.042 mW
  in all, so their data part is slightly below zero. Their energy for a clock edge lies just under
  the median.

Power by unit
~~~~~~~~~~~~~

A unit is the first name of an instance's hierarchical path, and units that differ only in an index
or a lane position are also summed as a group (the group row comes first). Registers at the level's
own top are its port registers. Cells that the synthesis or the flow named (such as _12345_,
place123, hold45 or clkbuf_0_clk) are given to a unit through the netlist. Such a cell goes to the
unit that most of the named instances it drives belong to, counting through other such cells, or
failing that to the unit that most of its drivers belong to. Clock tree cells and hold buffers get a
unit the same way. The column attributed counts these cells.

Of the unnamed cells, 21689 were given a unit by their loads and 1516 by their drivers. 0 cells
(0.000 mW) stayed unattributed. Fill, tap and decap cells have no signal pins and are listed on
their own.

A tie between members of one group goes to the group as shared logic (543 cells, 0.975 mW, the rows
marked shared), and a tie between other units to the first by name (108 cells, 0.171 mW).

=========================  =========  ==========  =========  ============  =============  =========  ==============  ========  =======
Unit                       Instances  Attributed  Registers  Registers mW  Clock tree mW  Macros mW  Other cells mW  Total mW  Share %
=========================  =========  ==========  =========  ============  =============  =========  ==============  ========  =======
u_lane_* (4)                    1092        1088          0         0.000          0.092    207.207           0.069   207.368     87.9
u_lane_ne                        278         277          0         0.000          0.000     51.802           0.018    51.819     22.0
u_lane_nw                        283         282          0         0.000          0.000     51.802           0.018    51.820     22.0
u_lane_se                        263         262          0         0.000          0.000     51.802           0.016    51.818     22.0
u_lane_sw                        263         262          0         0.000          0.000     51.802           0.017    51.819     22.0
u_lane_* shared                    5           5          0         0.000          0.092      0.000           0.000     0.092      0.0
u_station_south                 4071        3527        544         1.240          0.445      0.000           4.989     6.674      2.8
u_pll                             11          10          0         0.000          0.003      6.002           0.000     6.005      2.5
u_lane_port_* (4)               4799        3723       1068         1.056          0.925      0.000           3.011     4.992      2.1
u_lane_port_ne                   858         589        267         0.266          0.232      0.000           0.367     0.864      0.4
u_lane_port_nw                   773         504        267         0.269          0.216      0.000           0.235     0.719      0.3
u_lane_port_se                   937         668        267         0.258          0.226      0.000           0.448     0.932      0.4
u_lane_port_sw                   821         552        267         0.263          0.251      0.000           0.274     0.789      0.3
u_lane_port_* shared            1410        1410          0         0.000          0.000      0.000           1.688     1.688      0.7
u_rob                           6466        5610        856         1.225          1.100      0.000           0.366     2.691      1.1
u_station_north                 2070        1526        544         1.512          0.405      0.000           0.575     2.492      1.1
u_distributor                   3212        2003       1205         1.040          0.689      0.000           0.475     2.204      0.9
u_west_io                       2046        1762        283         0.606          0.356      0.000           1.003     1.965      0.8
u_stats                         3770        3420        350         0.482          0.422      0.000           0.032     0.936      0.4
u_config                         528         453         75         0.104          0.182      0.000           0.109     0.396      0.2
u_fab_sync                        20          18          2         0.003          0.091      0.000           0.001     0.094      0.0
u_reset                           32          22         10         0.014          0.013      0.000           0.000     0.027      0.0
u_pll_control                     62          43         19         0.004          0.005      0.000           0.001     0.009      0.0
fill, tap and decap cells     148825           0          0         0.000          0.000      0.000           0.000     0.000      0.0
total                         177004       23205       4956         7.286          4.728    213.209          10.631   235.853    100.0
=========================  =========  ==========  =========  ============  =============  =========  ==============  ========  =======

Clock gates
~~~~~~~~~~~

A gate's enabled share is the transitions on its GCLK pin over those of its root clock in the
workload. Each register and SRAM counts behind the nearest gate on its clock path. Clock-pin and
data power are as estimated above, and the last column holds the gate cell and the tree cells below
it. Gates whose names differ only in an index or a lane position form one row.

Root clocks and their transitions per second: u_pll.clk_out 2.227e+09, fab_clk 2e+09, ref_clk
2.499e+08, scan_clk 0. The root with the most transitions (u_pll.clk_out) is the main clock.

=====================================  =====  =============  ===========  ============  ===========  =========  =====  ============  =======  ================
Gates                                  Count  Root           Share min %  Share mean %  Share max %  Registers  SRAMs  Clock pin mW  Data mW  Gate and tree mW
=====================================  =====  =============  ===========  ============  ===========  =========  =====  ============  =======  ================
u_distributor.g_entry[*].u_gate.u_icg      4  u_pll.clk_out         24.8          24.8         24.8       1056      0         0.365    0.426             0.428
u_lane_port_*.u_cfg_gate.u_icg             4  u_pll.clk_out         10.3          10.3         10.3        312      0         0.045    0.093             0.047
u_lane_port_*.u_row_gate.u_icg             4  u_pll.clk_out         41.6          43.1         44.5        576      0         0.346    0.289             0.398
u_west_io.u_beat_gate.u_icg                1  u_pll.clk_out         91.0          91.0         91.0        264      0         0.336    0.241             0.325
=====================================  =====  =============  ===========  ============  ===========  =========  =====  ============  =======  ================

Registers behind no gate
~~~~~~~~~~~~~~~~~~~~~~~~

These registers are clocked on every edge of their root. Units are grouped as above.

===============  =============  =========  ============  =======
Unit             Root           Registers  Clock pin mW  Data mW
===============  =============  =========  ============  =======
u_station_north  fab_clk              544         0.682    0.830
u_station_south  fab_clk              544         0.682    0.558
u_fab_sync       fab_clk                2         0.003    0.000
u_pll_control    ref_clk               19         0.003    0.001
u_rob            u_pll.clk_out        856         1.195    0.030
u_stats          u_pll.clk_out        350         0.488   -0.006
u_lane_port_*    u_pll.clk_out        180         0.251    0.031
u_distributor    u_pll.clk_out        149         0.208    0.041
u_config         u_pll.clk_out         75         0.105   -0.000
u_west_io        u_pll.clk_out         19         0.027    0.002
u_reset          u_pll.clk_out         10         0.014   -0.000
total                                2748         3.657    1.487
===============  =============  =========  ============  =======

* 2208 registers sit behind a gate and 2748 behind none.
* Every register behind no gate sees its root's clock transitions within 1%.

Largest items
~~~~~~~~~~~~~

Registers and clock gates are grouped by name with every index taken out
(u_station_north.out_data[*] holds 512 registers), macros are listed one by one with their fixed
power, and the remaining cells are grouped by kind and unit.

====  ======================================  ===================  =========  ======  =======
Rank  Item                                    Kind                 Instances      mW  Share %
====  ======================================  ===================  =========  ======  =======
1     u_lane_ne                               hardened block               1  51.802     22.0
2     u_lane_nw                               hardened block               1  51.802     22.0
3     u_lane_se                               hardened block               1  51.802     22.0
4     u_lane_sw                               hardened block               1  51.802     22.0
5     u_pll                                   macro                        1   6.002      2.5
6     other flow buffers of u_station_south   other flow buffers        2332   4.354      1.8
7     other flow buffers of u_lane_port_*     other flow buffers        1249   1.788      0.8
8     u_station_north.out_data[*]             registers                  512   1.443      0.6
9     combinational logic of u_lane_port_*    combinational logic       2020   1.202      0.5
10    u_station_south.out_data[*]             registers                  512   1.157      0.5
11    clock tree of u_rob                     clock tree                 139   1.100      0.5
12    clock tree of u_lane_port_*             clock tree                 241   0.917      0.4
13    u_distributor.g_entry[*].data[*]        registers                 1056   0.791      0.3
14    hold buffers of u_west_io               hold buffers              1349   0.741      0.3
15    clock tree of u_distributor             clock tree                 264   0.684      0.3
16    combinational logic of u_station_south  combinational logic       1088   0.618      0.3
17    u_west_io.beat_data[*]                  registers                  264   0.578      0.2
18    clock tree of u_station_south           clock tree                  58   0.445      0.2
19    clock tree of u_stats                   clock tree                  54   0.422      0.2
20    clock tree of u_station_north           clock tree                  53   0.405      0.2
====  ======================================  ===================  =========  ======  =======

Notes
~~~~~

* SDFHx1_ASAP7_75t_R has no register whose output stands still, so its clock-pin energy is the
  minimum over its registers, which is an upper bound for the quietest one.
* SDFLx1_ASAP7_75t_L has no register whose output stands still, so its clock-pin energy is the
  minimum over its registers, which is an upper bound for the quietest one.
* Cells named by the flow, by prefix: place 3645, hold 3099, input 828, output 557, wire 387,
  clkload 356, clkbuf_leaf 324, clkbuf 178, rebuffer 42, u_lane_* 28, load_slew 22, bfp_fab_line 9,
  bfp_line 8, scan_out 6, scan_in 6, bfp_fab_trunk 5.
* Combinational logic holds the synthesized cells and also the flow's clones and tie cells. Other
  flow buffers are buffers and inverters that the flow inserted outside the clock tree and hold
  repair (input, output, place, rebuffer, wire, split, load_slew, port buffers).
* Activity comes from a simulation without cell delays, so glitch power is not counted.

.. End of the generated sections.
