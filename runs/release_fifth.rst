=================================================
Spare cells: clean make signoff of 83bc506
=================================================

1 Run
=====

A clean checkout of commit 83bc506, which adds 78 islands of spare cells
to both revisions (the plan's section 14), ran ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder. It built both
revisions side by side from synthesis to GDS and their views, ran every
own check on both, and then the whole ``signoff run`` of each. The
checkout stood outside the project's usual place, so sign-off found no
locked limits to compare and gave lock as N/A. The lock check passes in
the project's own checkout (``make test``).

The machine was shared with other runs during placement, the clock tree
and routing, so the stage times below are longer than those of release
1.0 and say nothing about the flow. The following table gives them in
seconds, at 8 threads a revision.

==================  ======  ======
stage               base    final
==================  ======  ======
spare islands       2       4
placement           375     426
clock tree          403     449
global route        1,692   2,132
detailed route      5,746   5,281
ECO round 1         2,951   2,436
ECO round 2         673     1,445
finish and GDS      245     255
==================  ======  ======

2 Spares
========

Both revisions received the same 78 islands, 858 spares and 312 tie
cells, 18,115 um2 with the ties. The spare check passed on both final
databases and failed on each of its three planted faults::

   pass  every planned spare and tie is present with its cell
   pass  every spare and tie stands fixed where the plan puts it
   pass  no spare outside the plan
   pass  every spare input on its own tie, every flop clock on the clk tree, every output open, supplies joined
   spares 858 in 78 islands, 15851 um2 without ties
   nearest island from 42107 logic cells: mean 68 um, 95% within 115 um, at most 172 um
   SPARE CHECK PASS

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
shift through 8 chains, the views against the DEF, and for the final
revision the macro match, which then refused its planted fault.
Sign-off passed the final revision and failed the base on one item. The
final revision gave::

   PASS  drc          3 of 3 items passed, 4967 s
   figures: ... cell_area_um2=9.0336e+05 wire_length_um=3.1152e+06 power_mw=59.162 period_ns=8.333 setup_slack_ns=0.22615 hold_slack_ns=0.053231 ...
   SIGNOFF PASS ddc_channel_final: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The base gave::

   FAIL  clocks       14 of 16 items passed, 590 s
           fail slew/func/typ_1p20V_25C: 409.07 ps (at most 150), u_fit_bank.entry[552]$_DFF_PN0_/CLK; 3 of 7420 pins over
   PASS  drc          3 of 3 items passed, 4673 s
   figures: ... cell_area_um2=8.4242e+05 wire_length_um=2.9319e+06 power_mw=54.249 period_ns=8.333 setup_slack_ns=0.33147 hold_slack_ns=0.046103 ...
   SIGNOFF FAIL ddc_channel (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, record

The make run therefore ended with exit status 2.

Equivalence passed on both revisions with the spares in the final
netlist, and so did structure, crossings and the constraints, with no
entry for the spares. The final revision's frozen check found the base's
pins, pin order and outline unchanged.

The following table compares the main figures with release 1.0
(runs/release_fourth.rst). The slack comes from sign-off's timing
reports of this run, since its figures are written only at the end.
Power comes from each revision's figures line. Port skew was not read
from this run. The hold delay cells are those that the two ECO rounds
added, counted as the sg13g2_dlygate4sd* cells of the final database
less those of the routed one. The clock skew is sign-off's clock_skew_ns
at release 1.0 and the clock tree report's register skew at slow here.

========================  ==========  ==========  ==========  ==========
figure                    base 1.0    base        final 1.0   final
========================  ==========  ==========  ==========  ==========
spares, area with ties    none        858, 18,115 um2  none   858, 18,115 um2
utilization, with spares  51.0%       51.0%, 52.3%  54.9%     54.9%, 56.2%
setup slack, slow         +0.337 ns   +0.331 ns   +0.162 ns   +0.226 ns
hold slack, fast          +0.046 ns   +0.046 ns   +0.043 ns   +0.053 ns
power on the workload     54.07 mW    54.25 mW    58.64 mW    59.16 mW
ECO hold delay cells      44          31          not kept    38
clock slew, typical       129 ps      409 ps      127 ps      met
clock skew, clk, slow     0.787 ns    1.749 ns    1.157 ns    1.189 ns
========================  ==========  ==========  ==========  ==========

4 Base clock slew
=================

The base's ECO round 1 found long clock wires on extracted parasitics and
buffered them. New nets carry no wire until the final extraction, so the
resizer chose sg13g2_buf_1, and three in a row now drive the leaf net of
u_fit_accumulate.held_clk to fit_write_window[2] and two fit-bank
registers. The clock tree report shows the effect::

   channel_1   1116 sinks  min 2.337  mean 2.592  max 3.956  spread 1.619
   register skew, max - min  1.749  u_fit_accumulate.count_1[12]$_DFF_PN0_/CLK 2.207 to fit_write_window[2]$_DFF_PN0_/CLK 3.956

This is the fault that DR-28 fixed in the final revision, whose ECO rounds
bar sg13g2_buf_1 and sg13g2_buf_2. The base had kept every buffer, since
it was rebuilt unchanged until the spares moved its placement. Commit
8f73e51 bars both buffers in the base too. Its ECO rounds were run again
from this run's routed base database, in a copy of the build folder with
its checksums moved, so that make restarted at the first ECO round.
The rerun's rounds reached setup +0.060 ns and hold -0.044 ns at the fast
corner after round 1, against -0.631 ns and -0.327 ns in the clean run,
and added 16 hold delay cells in all. Sign-off's slack, clocks and
electrical checks on the result then passed::

   PASS  electrical   19 of 19 items passed, 170 s
   PASS  slack        36 of 36 items passed, 170 s
   PASS  clocks       16 of 16 items passed, 313 s
   figures: period_ns=8.333 setup_slack_ns=0.19008 hold_slack_ns=0.043457

The clock tree report of the rerun gives a register skew of 0.872 ns at
slow, all of it inside the trunk group of section 5. The other sign-off
checks and the own checks were not run on the rerun's database in this
session.

5 Clock tree by region
======================

scripts/clock_tree_report.tcl traces every register's clock pin back to
its regional root, and measures its insertion delay with the flow's
extracted parasitics. The following lines come from the final revision's
database of this run, at the slow corner::

   group           sinks  gated spares     min    mean     max  spread
   channel_0        4608   1443     43   2.430   2.561   2.739   0.309
   channel_1        1184    535     21   2.191   2.557   2.788   0.597
   strip_0_0         556     44      5   2.708   2.758   2.788   0.080
   strip_0_1         191     73      4   2.508   2.627   2.730   0.221
   strip_0_2         314    135      5   2.539   2.644   2.758   0.218
   trunk             841    841      0   2.077   2.633   3.266   1.189
   macros             12      0      0   2.115   2.169   2.202   0.086
   span of region means               0.201  channel_1 2.557 to strip_0_0 2.758
   macros ahead of register mean      0.418  from 0.386 to 0.472, planned 0.400 at slow
   register skew, max - min           1.189

The regions are balanced to one mean, so no offset between them is
planned, and their means lie within 0.20 ns of each other. The planned
offset is that of the macros, 0.42 ns ahead of the registers against the
0.40 ns of the plan's section 12.3, and the macros are not counted in the
register skew. The whole register skew of 1.189 ns lies inside one
group, the "trunk" registers behind the fit accumulator's, the fit
solver's and one event-queue entry's clock gates, which the tree taps
above the regional roots. Their leaf nets span the histogram channel,
the cause left open in runs/cts_gate_locality.rst. Inside the five
regions the spread is 0.08 to 0.60 ns. At the fast corner the whole skew
is 0.574 ns and again lies in that group.

In the base of this run the skew is 1.749 ns, of which 1.364 ns is the
single late register of section 4, and the region means span 0.295 ns.
Release 1.0's databases were not available in this session, so its 0.787
and 1.157 ns are not split by region here.

6 Not run
=========

A rebuild of release 1.0 at commit ea79d32, started beside this run for
the comparison by region, was stopped at detailed routing to give this
run the machine, so the table above takes release 1.0's figures from its
record and has no region split or ECO hold count for its final revision.

7 Metal-only trial
==================

The metal-only stage was tried on a scratch copy of this run's routed
base (its 6_final.odb, netlist and parasitics), with
eco/metal/spare_buffer_trial.eco. The change puts the spare buffer of
island spare_y00_x11 between the pclk register of fit_count_floor bit 5
and one of its two loads, a gate of the APB read mux 14 um away, so the
function stays as it was. ``make metal-eco`` at commit cb85f64 reported::

   actions                                 4
   nets touched, routed again              3
   other nets the router changed           0
   wire length before             2952963.18 um
   wire length after              2952989.77 um
   router DRC markers                      0
   antenna violations                      0
   setup slack slow                    0.125 ns
   hold slack fast                     0.030 ns
   detailed routing                     1089 s
   stage run time                       1188 s

The rerouted nets are the register's net (64.87 to 75.71 um), the new
buffered net (14.71 um) and the tie net that lost the spare's input
(19.12 to 20.16 um). The buffered load keeps 17.200 ns of setup and
0.499 ns of hold slack. The run time was taken on the busy machine of
section 1, at 4 threads, and almost all of it is the detailed router's
pass over the whole block. Three runs of the stage gave the same DEF.

Sign-off on the result, with signoff/ddc_channel_metal_eco.toml, gave::

   PASS  frozen       (cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3)
   PASS  equiv

The spare check passed on the result with the change file as
CHECK_CHANGE, and failed on it without, naming the two spare pins.
``make metal-eco-fault`` resized the spare buffer of island
spare_y02_x06 in a copy, and the frozen check refused it::

   FAIL  frozen       3 of 4 items passed, 69 s
         fail base_layers: 2 changes: spare_y02_x06_bigbuf0 (sg13g2_buf_8 gone from 816.96 362.88 MX), spare_y02_x06_bigbuf0 (sg13g2_buf_16 new at 816.96 362.88 MX)

The scratch results are not released, and no other sign-off check was
run on them. The trial's names come from the base of 83bc506, and a base
rebuilt at a later commit needs them checked again.
