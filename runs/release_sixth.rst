=================================================
Release 1.1: clean make signoff of c77a2e9
=================================================

1 Run
=====

A clean checkout of commit c77a2e9 in the project's usual place ran
``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder. The
commit carries the spare cells of the plan's section 14 in both revisions
and bars sg13g2_buf_1 and sg13g2_buf_2 from the base's ECO rounds
(commit 8f73e51). The run built both revisions side by side from
synthesis to GDS and their hand-off views, ran every own check on both,
and then the whole ``signoff run`` of each. It took 234 minutes and
ended with exit status 0.

A rebuild of release 1.0 (commit ea79d32) ran beside it at the lowest
scheduling priority, for the comparison of section 4. It ran ``make
final`` for each revision from the stages that an earlier, stopped
rebuild of that commit had left (the routed base and the final
revision's global route), and built no views and no sign-off. The following table
gives the stage times of the clean run, in seconds, at 8 threads a
revision. They are longer than release 1.0's because the machine was shared
with that rebuild, and its sign-off runs with the metal-only trial of
section 5.

==================  ======  ======
stage               base    final
==================  ======  ======
spare islands       2       3
placement           315     386
clock tree          440     442
global route        736     870
detailed route      3,965   3,826
ECO round 1         3,147   2,586
ECO round 2         777     1,572
finish and GDS      137     139
==================  ======  ======

2 Spares
========

Both revisions received the 78 islands, 858 spares and 312 tie cells of
the plan, 15,851 um2 without the ties and 18,115 um2 with them. The spare
check passed on both final databases, and each of its three planted
faults failed it::

   pass  every planned spare and tie is present with its cell
   pass  every spare and tie stands fixed where the plan puts it
   pass  no spare outside the plan
   pass  every spare input on its own tie, every flop clock on the clk tree, every output open, supplies joined
   spares 858 in 78 islands, 15851 um2 without ties
   nearest island from 42089 logic cells: mean 68 um, 95% within 115 um, at most 172 um
   SPARE CHECK PASS: /work/release11/build/ddc_channel/6_final.odb

         moved: spare_y01_x03_nand0 at 477.12 215.46 R0 LOCKED, planned 476.64 215.46 R0
   FAIL  every spare and tie stands fixed where the plan puts it
         missing or resized: spare_y07_x05_xor0
   FAIL  every planned spare and tie is present with its cell
         spare_y02_x06_mux0/S is driven by 'port pix_valid'
   FAIL  every spare input on its own tie, every flop clock on the clk tree, every output open, supplies joined

The final revision's check gave the same counts, with 45,322 logic cells
at a mean of 68 um from the nearest island, 95% within 116 um and 172 um
at most. The floorplan check measured the utilization without and with
the spares::

   base   utilization 51.0% of the netlist against 51%, 52.3% with the spares, 62.5% with placement buffers
   final  utilization 54.9% of the netlist against 55%, 56.2% with the spares, 67.0% with placement buffers

3 Results
=========

Every own check passed on both revisions: the floorplan check, the spare
check and its three faults, the four-state reset check and the
noise-table reset check on the synthesized and the final netlist, scan
shift through 8 chains, the views against the DEF, the clock tree report,
and for the final revision the macro match, which then refused its
planted fault. Sign-off gave::

   PASS  clocks       16 of 16 items passed, 622 s
   PASS  drc          3 of 3 items passed, 3184 s
   figures: ... cell_area_um2=8.4243e+05 wire_length_um=2.9316e+06 power_mw=54.25 period_ns=8.333 setup_slack_ns=0.19008 hold_slack_ns=0.043457 ...
   SIGNOFF PASS ddc_channel: 30 passed; not applicable: frozen, rebuilt, levels, record

   PASS  frozen       3 of 3 items passed, 379 s
   PASS  clocks       16 of 16 items passed, 428 s
   PASS  drc          3 of 3 items passed, 3508 s
   figures: ... cell_area_um2=9.0336e+05 wire_length_um=3.1152e+06 power_mw=59.162 period_ns=8.333 setup_slack_ns=0.22615 hold_slack_ns=0.053231 ...
   SIGNOFF PASS ddc_channel_final: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check passed on both, since the checkout stood in the project's
usual place. The base's clock slew, which failed in the clean run of
83bc506 with 409 ps, passed, as the clocks item of its report gives::

   slew/func/typ_1p20V_25C  134.91 ps (at most 150), u_fit_bank.entry[340]$_DFF_PN0_/CLK; 0 of 7420 pins over

``signoff run --record`` wrote the figures of both revisions to
runs/signoff.csv, which is committed with this record.

The final revision's results equal those of the clean run of 83bc506
(runs/release_fifth.rst): the same slack, power and clock tree figures,
and the same 38 hold delay cells. The base's ECO rounds went as in that
record's rerun with the fix, with the same slack after round 1 (setup
+0.060 ns, hold -0.044 ns at fast) and the same 16 hold delay cells.

The following table compares the figures of both revisions with release
1.0 (runs/release_fourth.rst). Cell area, slack, power, clock slew, port
skew, clock skew and IR drop come from sign-off's reports of each run,
and the utilization from the floorplan check. The hold delay cells
are those that the two ECO rounds added, counted as the
sg13g2_dlygate4sd* cells of the final database less those of the routed
one, and for release 1.0 on the rebuild of section 4.

==========================  ==========  ==========  ==========  ==========
figure                      base 1.0    base 1.1    final 1.0   final 1.1
==========================  ==========  ==========  ==========  ==========
spares                      none        858         none        858
utilization, with spares    51.0%       51.0%,      54.9%       54.9%,
                                        52.3%                   56.2%
cell area, um2              821,638     842,430     887,528     903,360
setup slack, slow           +0.337 ns   +0.190 ns   +0.162 ns   +0.226 ns
hold slack, fast            +0.046 ns   +0.043 ns   +0.043 ns   +0.053 ns
ECO hold delay cells        44          16          37          38
power on the workload       54.07 mW    54.25 mW    58.64 mW    59.16 mW
clock slew, typical         129 ps      135 ps      127 ps      135 ps
port skew, worst corner     0.340 ns    0.180 ns    0.185 ns    0.162 ns
clock skew, clk, slow       0.787 ns    0.872 ns    1.157 ns    1.189 ns
IR drop, worst rail         0.104%      0.110%      0.129%      0.134%
==========================  ==========  ==========  ==========  ==========

On the workload the base draws 0.18 mW and the final revision 0.52 mW
more than at release 1.0. The base's setup slack fell by 0.147 ns and the
final revision's rose by 0.064 ns, and both revisions meet every limit.

After the run, ``signoff run signoff/NAME.toml -j 7 --release --out
build/signoff_release/NAME`` judged each revision's results of that build
folder again under the release bars, in which no item may be open and the
record check compares the figures with runs/signoff.csv. Both passed::

   SIGNOFF PASS ddc_channel: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ddc_channel_final: 31 passed; not applicable: rebuilt, levels, faults

That run's DRC leaves the kit's extra rules out, as at release 1.0 (590
rules against 862 in the make run), and neither gave a marker.

4 Clock tree by region
======================

scripts/clock_tree_report.tcl traces every register's clock pin back to
its regional root and measures its insertion delay with the flow's
extracted parasitics. It splits the register skew into three parts: the
earliest group's mean less its earliest register, the offset between the
means of the earliest and the latest group, and the latest register less
its group's mean. The following lines come from the base of this run, at
the slow corner::

   group           sinks  gated spares     min    mean     max  spread
   channel_0        4269   1466     43   2.267   2.449   2.674   0.407
   channel_1        1116    444     21   2.339   2.589   2.916   0.578
   strip_0_0         463      0      5   2.286   2.294   2.302   0.016
   strip_0_1         149     68      4   2.313   2.421   2.562   0.249
   strip_0_2         394    294      5   2.373   2.501   2.624   0.251
   trunk             799    799      0   2.208   2.487   3.080   0.872
   macros             12      0      0   1.976   2.045   2.131   0.155
   span of region means               0.295  strip_0_0 2.294 to channel_1 2.589
   macros ahead of register mean      0.423  from 0.337 to 0.491, planned 0.400 at slow
   register skew, max - min           0.872  u_fit_accumulate.count_1[12]$_DFF_PN0_/CLK 2.208 to u_fit_accumulate.word_r_3[5]$_DFF_PN0_/CLK 3.080
     below the earliest's mean        0.279  trunk mean - min
     between region means             0.000  trunk mean - trunk mean
     above the latest's mean          0.594  max - trunk mean

The final revision's report equals that of runs/release_fifth.rst,
section 5. The base of release 1.0, rebuilt from commit ea79d32 and
measured by the same script, gave::

   group           sinks  gated spares     min    mean     max  spread
   channel_0        4217   1496      0   2.249   2.447   2.738   0.489
   channel_1        1056    435      0   2.309   2.575   2.859   0.550
   strip_0_0         520     45      0   2.241   2.255   2.334   0.093
   strip_0_1         149     42      0   2.462   2.521   2.643   0.181
   strip_0_2         437    320      0   2.276   2.340   2.420   0.144
   trunk             733    733      0   2.270   2.523   3.027   0.757
   macros             12      0      0   1.948   2.018   2.104   0.156
   span of region means               0.320  strip_0_0 2.255 to channel_1 2.575
   macros ahead of register mean      0.437  from 0.351 to 0.507, planned 0.400 at slow
   register skew, max - min           0.787  u_registration.wait_test[27]$_DFF_PN0_/CLK 2.241 to u_fit_accumulate.word_rt_4[11]$_DFF_PN0_/CLK 3.027
     below the earliest's mean        0.014  strip_0_0 mean - min
     between region means             0.268  trunk mean - strip_0_0 mean
     above the latest's mean          0.505  max - trunk mean

Its 0.787 ns equals the skew that sign-off gave at release 1.0, and its
ECO rounds added the 44 hold delay cells of release 1.0 again. The
rebuilt final revision of release 1.0 gave a register skew of 1.158 ns,
against sign-off's 1.157 ns at release 1.0, and 37 hold delay cells::

   group           sinks  gated spares     min    mean     max  spread
   channel_0        4634   1447      0   2.464   2.626   2.876   0.413
   channel_1        1019    438      0   2.417   2.650   3.013   0.596
   strip_0_0         574     47      0   2.732   2.773   2.802   0.070
   strip_0_1         188    112      0   2.495   2.645   2.749   0.254
   strip_0_2         326    152      0   2.609   2.787   2.900   0.291
   trunk             875    875      0   2.071   2.635   3.229   1.158
   macros             12      0      0   2.125   2.202   2.266   0.141
   span of region means               0.161  channel_0 2.626 to strip_0_2 2.787
   macros ahead of register mean      0.447  from 0.383 to 0.524, planned 0.400 at slow
   register skew, max - min           1.158  u_event_queue.g_entry[12].entry_value[51]$_DFF_PN0_/CLK 2.071 to u_fit_accumulate.word_rr_3[16]$_DFF_PN0_/CLK 3.229
     below the earliest's mean        0.563  trunk mean - min
     between region means             0.000  trunk mean - trunk mean
     above the latest's mean          0.594  max - trunk mean

The following table gives the split of the register skew at slow for
both revisions of both releases.

=================================  ============  ==========  ===========  ==========
at slow, ns                        base 1.0      base 1.1    final 1.0    final 1.1
=================================  ============  ==========  ===========  ==========
register skew                      0.787         0.872       1.158        1.189
earliest and latest group          strip_0_0,    trunk       trunk        trunk
                                   trunk
below the earliest group's mean    0.014         0.279       0.563        0.556
between the two groups' means      0.268         0           0            0
above the latest group's mean      0.505         0.594       0.594        0.633
span of the five regions' means    0.320         0.295       0.161        0.201
largest spread inside a region     0.550         0.578       0.596        0.597
                                   (channel_1)   (channel_1) (channel_1)  (channel_1)
macros ahead of register mean      0.437         0.423       0.447        0.418
=================================  ============  ==========  ===========  ==========

No offset between the five regions is planned: the tree balances them to
one mean, and their means lie within 0.20 to 0.32 ns of each other. The
only planned offset is the macros' lead of 0.40 ns at slow (the plan's
section 12.3), which the macros' own pins do not add to the register
skew. In every database the largest part of the skew lies inside the
"trunk" group, the registers behind the fit accumulator's, the fit
solver's and a few fit-bank and event-queue entries' clock gates, which
the tree taps above the regional roots. Release 1.0's base has a further
0.268 ns between that group's mean and strip_0_0's, its earliest region.
In the other three databases the trunk group holds both the earliest and
the latest register, so its own spread is the whole skew. Against
release 1.0 the skew rose by 0.085 ns in the base and by 0.031 ns in the
final revision.
At the fast corner the register skew is 0.338, 0.433, 0.563 and
0.574 ns in the order of the table, and all of it lies inside that
group.

5 Metal-only trial
==================

The metal-only stage was tried again as a new user would, on this run's
base in its own build folder, with the change file of the earlier trial
(eco/metal/spare_buffer_trial.eco, runs/release_fifth.rst, section 7).
The gate _47161_ still takes u_apb_regs.fit_count_floor[5] on its B1
pin, and the spare names follow the plan, so the file applies unchanged.
``make metal-eco ECO_CHANGE=eco/metal/spare_buffer_trial.eco`` reported::

   actions                                 4
   nets touched, routed again              3
   other nets the router changed           0
   wire length before             2952676.64 um
   wire length after              2952703.29 um
   check_placement                    passed
   router DRC markers                      0
   antenna violations                      0
   setup slack slow                    0.060 ns
   hold slack fast                     0.033 ns
   detailed routing                     1337 s
   stage run time                       1435 s

   net                                            pins                um               setup     hold
                                                before  after     before      after       ns       ns
   u_apb_regs.fit_count_floor\[5\]                   3      3      64.87      75.71   17.206    0.162
   spare_y00_x11_tie2_low                            8      7      19.12      19.70        -        -
   fit_count_floor_5_buffered                        0      2       0.00      15.22   17.206    0.498

The stage and its GDS (121 s) ran at 4 threads beside both revisions'
sign-off runs. Sign-off on the result, with
signoff/ddc_channel_metal_eco.toml, gave::

   PASS  equiv        6 of 6 items passed, 39 s
   PASS  frozen       4 of 4 items passed, 78 s
         (cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3)
   PASS  electrical   19 of 19 items passed, 187 s
   PASS  parasitics   3 of 3 items passed, 190 s
   PASS  slack        36 of 36 items passed, 191 s
   PASS  clocks       16 of 16 items passed, 364 s
   figures: period_ns=8.333 setup_slack_ns=0.19008 hold_slack_ns=0.043457

The slack equals the base's, since the change lies far from every
critical path. ``make metal-eco-fault`` resized the spare buffer of
island spare_y02_x06 in a copy, and the frozen check refused it::

   FAIL  frozen       3 of 4 items passed, 83 s
         fail base_layers: 2 changes: spare_y02_x06_bigbuf0 (sg13g2_buf_8 gone from 816.96 362.88 MX), spare_y02_x06_bigbuf0 (sg13g2_buf_16 new at 816.96 362.88 MX)

The spare check passed on the result with the change file as
CHECK_CHANGE, and without it failed on the used spare::

         spare_y00_x11_buf0/X drives fit_count_floor_5_buffered
   FAIL  every spare input on its own tie, every flop clock on the clk tree, every output open, supplies joined
   SPARE CHECK FAIL: 1 failed in build/ddc_channel_metal_eco/6_final.odb

The scratch results are not released.

6 Not run
=========

The metal-only trial's DRC, LVS, IR drop and power were not checked, and
neither were its remaining sign-off checks. The DRC of both revisions ran
without the density rules, since the chip adds the metal fill, and treats
the SRAM macros as black boxes, as LVS does. The static IR drop assumes
the chip's TopMetal2 straps every 100 um over the block's TopMetal1 pins.
The hold repairs behind the fit accumulator's clock gate remain, as in
every earlier build (runs/cts_gate_locality.rst), and the registers
behind that gate and the other gates tapped on the trunk now hold the
whole clock skew of both revisions.
