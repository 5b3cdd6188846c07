=====================================================================
Release 1.2: power, hold delay cells and clock skew by group
=====================================================================

1 Run
=====

Both revisions of release 1.2 (the DROP_COUNT clear on the layouts of
release 1.1) were rebuilt from commit e1a3e11 in a clean clone, and their
final databases were broken down after the build. The clone's
signoff/ddc_channel_common.toml was replaced by the working copy's, which
names the kit's reference Liberty (libs.ref) for every corner and macro, the
Liberty that the flow itself reads. Sign-off's power check was then run on
each revision from the clone's root, with the configurations of release
1.2 (commit 435c3e9), which later commits no longer carry::

   signoff run signoff/ddc_channel_drop_clear.toml --only power -j 2 --out .../pw_base
   signoff run signoff/ddc_channel_final_drop_clear.toml --only power -j 2 --out .../pw_final

The clone held the layouts, parasitics and views of both changes, but not
the changed RTL that their design files name
(build/ddc_channel[_final]_drop_clear/rtl/), so the first start of the check
stopped::

   ERROR power        0 of 1 items passed, 48 s
           error run: the design's files: there is no file build/ddc_channel_drop_clear/rtl/ddc_sync.sv

The two RTL copies were then made in a scratch folder outside the clone, as
flow/change.mk makes them (rtl/ with eco/drop_clear.patch, and for the final
revision eco/final_interpolation.patch first), and the check ran from copies
of the two configurations whose design file names those copies and is
otherwise the same. The power check simulates the final netlist, and the RTL
only supplies modules that the netlist lacks. Both runs passed::

   PASS  power        4 of 4 items passed, 112 s
   figures: power_mw=54.592
   PASS  power        4 of 4 items passed, 123 s
   figures: power_mw=59.551

Three scripts then read the results, at 4 threads each:
scripts/power_breakdown.tcl on each power folder (POWER_DIR), and
scripts/delay_cell_report.tcl and scripts/clock_tree_report.tcl on each
change's 6_final.odb with the flow's extracted parasitics beside it
(BUILD_DIR set to the change's build folder, as ``make signoff-revision``
runs the clock tree report).

2 Power
=======

Sign-off gives the power on the workload (run test=workload with
+change=drop_clear, 305 us, clk at 8.334 ns and pclk at 20 ns) in mode func at
its typical corner, typ_1p20V_25C, with its own extracted parasitics. With the
reference Liberty the figures rise against runs/release_seventh.rst from
54.25 to 54.59 mW in the base and from 59.17 to 59.55 mW in the final
revision.

The breakdown takes every figure from sign-off's power/instances.tsv and its
groups from power/clocks.log, which lists the registers and every cell with
a clock on an output. Two splits need a method. The switching power of each
clock cell is shared out over its output net in the ratio of the net's
extracted wire capacitance (the clock wire row), the register clock pins'
capacitance and the other pins' capacitance (kept with the clock cell). The
internal power of the register clock pins was computed in a second session
that reads sign-off's own Liberty, database, parasitics, port drivers and
activity from the head of its power script, gives every register pin but CLK
no transitions at its simulated duty, and sums the registers' internal power.
That session first gave every instance sign-off's power (54.5915 and
59.5510 mW, no instance apart). Leakage is one row for every cell.

The following table gives the dynamic power of each group in mW.

====================================  ========  ========  ==========
group                                 base      final     final less
                                                          base
====================================  ========  ========  ==========
macro u_delay_ram0                    1.931     1.933     +0.002
macro u_delay_ram1                    1.931     1.928     -0.003
macro u_hist_ram0                     1.352     1.352     0
macro u_hist_ram1                     1.312     1.312     0
macro u_hist_ram2                     1.363     1.363     0
macro u_hist_ram3                     1.306     1.306     0
macro u_line_ram                      0.557     0.557     0
macro u_noise_ram                     1.433     1.433     0
clock tree buffers and inverters      11.580    12.939    +1.359
clock gates                           0.190     0.200     +0.010
register clock pins                   23.043    25.589    +2.546
clock wire                            3.655     4.011     +0.356
registers, clock pins aside           2.201     2.859     +0.658
combinational logic                   2.391     2.451     +0.060
delay cells (hold repair)             0.333     0.302     -0.031
leakage, every cell                   0.014     0.015     +0.001
**total, equal to sign-off's**        54.592    59.551    +4.959
clock network (the four clock rows)   38.467    42.739    +4.272
====================================  ========  ========  ==========

The clock network draws 70% of the block in the base and 72% in the final
revision, and the register clock pins alone 42% and 43%. Of their 23.043 mW,
20.628 mW is the registers' own clock pin power and 2.415 mW the clock nets'
switching into those pins (22.898 and 2.691 mW in the final revision). The
7,420 registers of the base see 142 million clock transitions a second on
average, 4,119 of them at the full 240 million. The 78 spare flops of the
plan hang on the clk tree, held in reset, and draw 0.388 mW in both
revisions, all of it at their clock pins. The macros draw 11.19 mW in both.
The final revision's 4.96 mW more is mostly the clock of its 504 more
registers, 4.27 mW.

The per-unit split gives each cell's whole figure, leakage included, to a
unit (the two reset synchronizers together as reset syncs). Cells keep the unit in their name, registers without one belong to the
top module, and every other cell goes to the unit of the nearest of those
that it feeds, else the nearest that drives it. The clock tree's buffers and
the spares stand apart. The following table gives the units in mW.

==================  =======  =======  ==================  =======  =======
unit                base     final    unit                base     final
==================  =======  =======  ==================  =======  =======
clock tree          17.649   19.642   u_hist_ram0         1.628    1.626
top                 7.338    7.236    u_hist_ram1         1.543    1.543
u_delay_line        4.415    4.411    u_hist_ram2         1.631    1.634
u_correction        3.040    5.815    u_hist_ram3         1.543    1.541
u_pixel_input       2.377    2.388    u_write_bus_pipe    1.407    1.655
u_histogram         2.167    2.161    u_noise_ram         1.435    1.435
u_registration      1.884    1.857    u_line_ram          0.566    0.565
u_delay_ram0        1.951    1.947    u_event_queue       0.567    0.594
u_delay_ram1        1.977    1.997    u_handshake         0.515    0.517
spares              0.388    0.388    u_fit_accumulate    0.220    0.228
u_fit_solver        0.205    0.221    u_fit_bank          0.091    0.095
u_apb_regs          0.034    0.034    reset syncs         0.019    0.018
==================  =======  =======  ==================  =======  =======

The correction grows by 2.78 mW with the interpolation, and the fit units
draw little on this workload, whose fits are written once a band.

3 Hold delay cells
==================

3.1 Cells
---------

Hold repair puts its cells in at four places: ``repair_timing -hold`` after
the tree (flow/cts.tcl), on global routes (flow/route.tcl) and in each ECO
round (flow/eco.tcl), which names them hold*, and the ECO rounds' own mending
in front of an endpoint that the resizer left (hold_5_3_eco_N and
hold_5_4_eco_N, sg13g2_dlygate4sd1_1). The resizer may take any of
hold_cells, sg13g2_dlygate4sd1_1 to sd3_1. The following table counts them in
each stage's database of the clone, spares left out.

=============================  ===========  ===========
stage                          base         final
=============================  ===========  ===========
clock tree                     738          753
global route                   +611         +443
ECO round 1                    +9           +1
ECO round 2                    +8           +37
final database, both changes   1,366        1,234
sg13g2_dlygate4sd3_1           1,348        1,197
sg13g2_dlygate4sd1_1           17           37
sg13g2_buf_4                   1            0
cell area                      22,274 um2   20,084 um2
=============================  ===========  ===========

The one sg13g2_buf_4 (hold19184) is a delay cell that setup repair in the
first ECO round resized. The delay cells draw 0.333 and 0.302 mW.

3.2 Method
----------

scripts/delay_cell_report.tcl times each change in func and in shift mode at
both corners, one session a mode, with the flow's extracted parasitics and
Liberty and the SDC's derates. For every delay cell it reads the worst hold
path through the cell, its slack, the delay of every delay cell on it and the
clock arrival at the launching register and at the capture pin. A cell
serves that path's endpoint, which gives its class: a macro input (by macro
and pin), a scan flop's SCD pin (scan shift), a port path (a port starts or
ends it), or a register's D pin (register to register). The bare path is the
path less the delay of all its delay cells. Then each class is taken out in a
session of its own, each load moving back onto the cell's input net, and the
block is timed again. The moved pins carry no wire in the parasitics, so that
slack is a little pessimistic. The base's report gives, for func mode at
slow and then at fast, the worst slack through the class's cells and the
block's worst slack with the class taken out (failing endpoints)::

   macro inputs              252   63.424  0.209 -0.449 (118)  0.077 -0.198 (141)
   scan shift                819  203.875  0.445 -0.409 (31)  0.110 -0.291 (90)
   bare paths held           714  179.670           0.026 (0)          -0.002 (1)

Func and shift gave the same slack at every cell within 1 ps. A scan flop
(sg13g2_sdfrbpq_1) holds its multiplexer inside, so its D and SCD checks are
timed in both modes, and scan_mode only holds the clock gates open, whose
arcs time alike. Each class that a mode needs, the other needs too.

3.3 Classes
-----------

The following table gives each class with the worst hold slack of the block
once the class is taken out (failing endpoints in brackets), and the cells
whose bare path fails in some scene.

=====================  ======  ======  =====================  =====================  ======  ======
class                  cells           taken out, slow        taken out, fast        bare path fails
---------------------  --------------  ---------------------  ---------------------  --------------
                       base    final   base       final       base       final       base    final
=====================  ======  ======  =====================  =====================  ======  ======
macro inputs           252     267     -0.449     -0.430      -0.198     -0.176      188     200
                                       (118)      (135)       (141)      (151)
port paths             185     149     -0.042     -0.076      -0.076     -0.114      94      102
                                       (6)        (15)        (122)      (136)
register to register   110     92      -0.216     -0.080      -0.128     -0.102      7       13
                                       (2)        (3)         (10)       (15)
scan shift             819     726     -0.409     -0.251      -0.291     -0.248      117     150
                                       (31)       (56)        (90)       (128)
all                    1,366   1,234   -0.449     -0.430      -0.291     -0.248      406     465
                                       (158)      (209)       (364)      (430)
=====================  ======  ======  =====================  =====================  ======  ======

No class can go as a whole, and the fast corner needs every class. At the
slow corner fewer bare paths fail, most of them at macro inputs (163 in the
base, 191 in the final revision), since the SRAMs' hold time there is 0.78
to 1.01 ns (the plan's section 12.3), and the rest on scan paths (50 and 85). With every cell in, the worst
slack through a delay cell is +0.065 ns (base) and +0.061 ns (final) at fast.

The following table gives the clock offset behind each class, capture less
launch arrival at fast, in ns, with the worst bare path.

===========================================  ================  ================  ==============
endpoints                                    base offset       final offset      bare path,
                                             (min to max)      (min to max)      base, final
===========================================  ================  ================  ==============
u_line_ram data (A_DIN)                      -0.100 to -0.022  -0.048 to -0.039  -0.450, -0.453
u_delay_ram0 data                            -0.050 to -0.005  -0.070 to -0.035  -0.394, -0.365
u_hist_ram1 and 3 port B address and data    -0.109 to -0.072  -0.027 to -0.005  -0.131, -0.242
other macro pins                             -0.085 to +0.011  -0.153 to -0.002  -0.116, -0.079
write bus inputs (dmw_in_data)               +0.168 to +0.179  +0.174 to +0.190  -0.060, -0.066
pixel inputs (pix_*)                         +0.066 to +0.085  +0.097 to +0.238  +0.015, -0.105
event outputs (evt_tdata)                    -0.024 to -0.006  none              +0.158, -
register to register                         +0.112 to +0.431  -0.099 to +0.482  -0.167, -0.117
scan shift, u_fit_accumulate                 +0.093 to +0.514  -0.102 to +0.471  -0.383, -0.240
scan shift, u_event_queue                    +0.096 to +0.277  +0.093 to +0.386  -0.058, -0.234
scan shift, u_fit_bank                       +0.113 to +0.282  +0.058 to +0.378  -0.084, -0.181
===========================================  ================  ================  ==============

The macro inputs need their cells although the macros are clocked early: the
clock offset of 0.42 ns at slow shrinks to 0.19 ns at fast, and the SRAMs'
hold time takes more. The write bus's south stage is clocked 0.17 ns (fast)
and 0.36 to 0.40 ns (slow) after the register mean, to which its input
delay of 0 ns is referenced, so every bit needs its cell at fast. The
register-to-register and scan paths need cells only where the capture flop
sits late in the trunk group behind the fit accumulator's, fit bank's and
event queue's clock gates, up to 0.51 ns after the launch.

3.4 Cells that no path needs
----------------------------

A cell whose worst path keeps, without any of its delay cells, the ECO
rounds' hold margin of 0.03 ns in every mode and corner is not needed on
these wires. The following table counts them by class, and the last row
times the block with all of them taken out.

=============================  ==============  ==============
class                          base            final
=============================  ==============  ==============
macro inputs                   52 of 252       55 of 267
port paths                     58 of 185       2 of 149
register to register           84 of 110       76 of 92
scan shift                     520 of 819      436 of 726
all                            714 of 1,366    569 of 1,234
their delay at fast            179.7 ns        143.7 ns
block taken out, slow          +0.026 ns       +0.114 ns
block taken out, fast          -0.002 ns (1)   +0.007 ns
=============================  ==============  ==============

The final revision holds hold at both corners without its 569 cells. The
base fails at one write-bus endpoint by 2 ps (u_write_bus_pipe.south_data[68]),
which lies within the test's error from the moved pins, but the write bus's
cells should stay. The 38 base cells in front of evt_tdata keep +0.158 ns
without any cell and can go. Of the unneeded cells, 192 (base) and 211
(final) were put in at the clock tree step on placement estimates, and 519
and 357 on global routes, where the repair holds back 0.10 ns for the loss
to detailed routing.

4 Clock skew by group
=====================

scripts/clock_tree_report.tcl gave the register skew of release 1.2, 0.872 ns
(base) and 1.189 ns (final) at slow, as runs/release_seventh.rst records. The
base at slow reads::

   trunk             799    799      0   2.208   2.487   3.080   0.872
   register skew, max - min           0.872  u_fit_accumulate.count_1[12]$_DFF_PN0_/CLK 2.208 to u_fit_accumulate.word_r_3[5]$_DFF_PN0_/CLK 3.080
     below the earliest's mean        0.279  trunk mean - min
     above the latest's mean          0.594  max - trunk mean

The following table gives each group's mean insertion delay and spread in
ns.

=============  ======  ======  ===============  ===============  ===============  ===============
group          sinks           slow, mean and spread             fast, mean and spread
-------------  --------------  --------------------------------  --------------------------------
               base    final   base             final            base             final
=============  ======  ======  ===============  ===============  ===============  ===============
channel_0      4,269   4,608   2.450   0.404    2.561   0.309    1.025   0.158    1.071   0.130
channel_1      1,116   1,184   2.589   0.578    2.557   0.597    1.056   0.230    1.054   0.248
strip_0_0      463     556     2.294   0.016    2.758   0.080    0.964   0.014    1.175   0.029
strip_0_1      149     191     2.421   0.249    2.627   0.221    1.026   0.097    1.119   0.103
strip_0_2      394     314     2.501   0.251    2.644   0.218    1.044   0.105    1.093   0.079
trunk          799     841     2.487   0.872    2.633   1.189    1.036   0.433    1.100   0.574
macros         12      12      2.045   0.155    2.169   0.086    0.837   0.068    0.896   0.029
clk skew                       0.872            1.189            0.433            0.574
pclk skew      230     230     0.482            0.474            0.210            0.207
=============  ======  ======  ===============  ===============  ===============  ===============

The whole clk skew lies in the trunk group, the registers behind the clock
gates tapped above the regional roots (the fit accumulator's and fit
solver's, and some fit-bank and event-queue entries'). The macros lead the
register mean by 0.423 ns (base) and 0.418 ns (final) at slow, and by 0.191
and 0.185 ns at fast.

The power breakdown also lists the register leaf nets, those clock nets that
reach a register, by routed length. The base has 1,152 of them with
178,411 um of wire, the final revision 1,252 with 189,684 um. The following
tables give the 20 longest of each, with the clock wire power on the
workload. In the base they are:

=========================================================  =========  ======  =======
net                                                        registers  um      uW
=========================================================  =========  ======  =======
clknet_1_1_1_u_fit_bank.g_entry[6].entry_clk_channel_1     7          879     0.00
clknet_1_1_2_u_fit_bank.g_entry[1].entry_clk_channel_1     7          876     0.00
clknet_1_1_2_u_fit_bank.g_entry[2].entry_clk_channel_1     7          861     0.00
clknet_1_1_2_u_fit_bank.g_entry[4].entry_clk_channel_1     7          835     0.00
clknet_1_1_2_u_fit_bank.g_entry[9].entry_clk_channel_1     7          834     0.00
clknet_1_1_1_u_fit_bank.g_entry[3].entry_clk_channel_1     7          833     0.00
clknet_1_1_2_u_fit_bank.g_entry[5].entry_clk_channel_1     7          828     0.00
clknet_1_1_1_u_fit_bank.g_entry[13].entry_clk_channel_1    7          825     0.00
clknet_1_1_1_u_fit_bank.g_entry[7].entry_clk_channel_1     7          821     0.00
clknet_1_1_1_u_fit_bank.g_entry[10].entry_clk_channel_1    7          802     0.00
clknet_1_1_1_u_fit_bank.g_entry[8].entry_clk_channel_1     7          795     0.00
clknet_1_1_1_u_fit_bank.g_entry[14].entry_clk_channel_1    7          794     0.00
clknet_1_1_1_u_fit_bank.g_entry[12].entry_clk_channel_1    7          781     0.00
clknet_1_1_1_u_fit_bank.g_entry[15].entry_clk_channel_1    7          774     0.00
clknet_1_1_1_u_fit_bank.g_entry[11].entry_clk_channel_1    7          757     0.00
clknet_4_11_0_clock_channel_1_regs                         1          661     18.85
clknet_3_6_0_u_event_queue.g_entry[14].entry_clk           7          651     0.00
clknet_3_6_0_u_event_queue.g_entry[13].entry_clk           7          637     0.00
clknet_3_6_0_u_event_queue.g_entry[12].entry_clk           7          600     0.00
clknet_leaf_317_clock_channel_0_regs                       8          537     18.01
=========================================================  =========  ======  =======

In the final revision they are:

=========================================================  =========  ======  =======
net                                                        registers  um      uW
=========================================================  =========  ======  =======
clknet_2_2_0_u_fit_bank.g_entry[12].entry_clk              5          881     0.00
clknet_2_3_0_u_fit_bank.g_entry[2].entry_clk               5          816     0.00
clknet_2_2_0_u_fit_bank.g_entry[7].entry_clk               5          814     0.00
clknet_2_3_0_u_fit_bank.g_entry[3].entry_clk               5          813     0.00
clknet_2_2_0_u_fit_bank.g_entry[2].entry_clk               5          768     0.00
clknet_6_46_0_clock_channel_0_regs                         1          700     15.29
clknet_2_3_0_u_fit_bank.g_entry[12].entry_clk              5          658     0.00
clknet_2_3_0_u_fit_bank.g_entry[13].entry_clk              5          655     0.00
clknet_2_2_0_u_fit_bank.g_entry[3].entry_clk               5          601     0.00
clknet_4_13_0_clock_channel_1_regs                         2          599     17.46
clknet_2_3_0_u_fit_bank.g_entry[7].entry_clk               5          595     0.00
clknet_2_0_0_u_fit_bank.g_entry[13].entry_clk              6          587     0.00
clknet_2_0_0_u_fit_bank.g_entry[0].entry_clk               6          585     0.00
net20409                                                   1          581     2.14
net20436                                                   1          581     1.11
clknet_6_62_0_clock_channel_0_regs                         1          561     17.13
net20422                                                   5          561     0.00
clknet_2_3_0_u_fit_bank.g_entry[14].entry_clk              5          538     0.00
clknet_6_47_0_clock_channel_0_regs                         1          534     16.31
net20426                                                   4          534     0.00
=========================================================  =========  ======  =======

The longest leaves are the fit-bank entries' gated clocks, 530 to 880 um
long with 5 to 7 registers each, which draw under 0.01 uW on the workload
(their gates open only when a fit is written). The ungated nets among them,
which also drive buffers, take 15 to 19 uW each.

5 Not run
=========

The power was judged at sign-off's typical corner only, on its one workload,
without glitches. The delay cells were timed with the flow's extracted
parasitics, not sign-off's, and were taken out only in the timer: no
database was routed or extracted again without them, so the counts of
section 3.4 are candidates for an ECO round that sign-off must judge. The
per-unit split of cells without a unit in their name is a rule of this
script, not of the RTL. No other sign-off check ran on the clone.
