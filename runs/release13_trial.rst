=======================================
Release 1.3: clock tree and power trial
=======================================

1 Runs
======

The fixes of the plan's section 16.3 were tried in a scratch clone of
main, first on release 1.2's placed base database (commit e1a3e11, the RTL
without the DROP_COUNT clear folded in, which the tree does not see) and
then through the whole flow on release 1.3's RTL (commit 443a045) for both
revisions. The tree step was run alone, up to its timing repair, and
judged by three reports on placement estimates: the hold misses before
repair by class of endpoint (flow/hold_classes.tcl, at the step's margin
of 0.05 ns), the clock tree report by region (scripts/clock_tree_report.tcl)
and the spread of each gate's registers. Runs A to F used four threads,
runs G and H eight.

2 Clock tree on release 1.2's placement
=======================================

Each attempt below changes one thing against the one above it, and the
following table gives its figures at the slow corner for skew and the
worst of the two corners for hold.

==  ====================================  ========  ===========  =========  ===========
id  attempt                               register  hold before  endpoints  delay cells
                                          skew      repair, TNS  below      after the
                                          (ns)      fast (ns)    0.05 ns    tree step
==  ====================================  ========  ===========  =========  ===========
A   release 1.2's tree, macro lead 0.4    0.872     -29.9        710        816
B   macro lead 0.8 ns                     0.716     -20.5        602        700
C   gates cloned per 300 um square        0.959     -7.4         361
D   C, gates balanced in two rounds       0.578     -3.8         302
E   D, each gate with its own buffer      0.768     -8.7         315
F   E, three rounds, late gates tapped    0.523     -3.7         317
    anywhere in their region
==  ====================================  ========  ===========  =========  ===========

The delay cells include the 77 of the spare islands, and the hold figures
are those of release 1.2's RTL placed by release 1.2's flow. Attempt A's skew is
release 1.2's sign-off figure, the others the report's on placement
estimates. In A and B the hold misses lay around the fit accumulator's
gate, whose 304 registers stand along the whole histogram channel and
were clocked 0.58 ns after those of its second gate::

   -0.455 SCD  u_fit_accumulate.total_rr[4]$_DFFE_PN0P_/SCD | 2.252 u_held_clock_gate | 2.852 u_clock_gate

The lead of 0.8 ns took all but 20 of the 136 macro-input misses away
(attempt B). Cloning (C) made every gate local but tapped some clones far
from their target, since a clone with a few registers away from the rest
kept the nearest tap whatever its arrival: an event-queue entry's clone
came 0.66 ns late. Balancing the gates after the taps (D) fixed that, but
the gates then loaded the tree's own buffers, and the registers below a
loaded tap came up to 0.37 ns apart within the histogram channel's
ungated tree. A buffer of its own for each gate (E) kept the taps light,
but with a reach of 300 um the late fit solver and accumulator gates found
no earlier tap. Taking a late gate's tap anywhere in its region, in three
rounds (F), gave 0.523 ns. 34 of its 208 gates still ended more than
0.1 ns off their target, the worst by 0.26 ns.

3 Clock gates from synthesis
============================

Release 1.2's breakdown found 1,745 registers with an enable that were
clocked in every cycle and held their value in over 99% of them. The flow
now gives every group of eight or more registers that share an enable a
clock gate. The first try gated registers behind the RTL's own gates too
(2,353 registers, 67 new gates), and those second gates in series sat
below the tree's balancing. Its tree gave a register skew of 1.328 ns and
a hold TNS of -42.0 ns before repair::

   register skew, max - min  1.328  u_delay_line.mark_queue[665]$_DFFE_PN0P_/CLK 1.865 to u_fit_solver.remainder[1]$_DFFE_PN0P_/CLK 3.193

Yosys's clockgate pass acts on whole modules and ignores a partial
selection, so the registers behind RTL gates first have their enables
turned into multiplexers (dffunmap -ce-only). The pass then gates 1,898
registers behind 51 new gates, and the placed utilization of the frozen
outline falls from 51.0% to 48.6% (base) and from 54.9% to 52.6%
(final).

4 Whole flow on release 1.3's RTL
=================================

Run G took attempt F's tree through global routing with a lead of 0.8 ns
on the RTL without synthesis gating. Run H is the committed flow: synthesis
gating, a lead of 1.0 ns (review finding DR-43), shift paths repaired to
0.05 ns on global routes. The following table gives the tree step and
global routing.

==================================  ==========  ==========  ==========
figure                              G, base     H, base     H, final
==================================  ==========  ==========  ==========
clock gates after cloning           208         324         367
register skew, slow (estimates)                 0.630       0.730
hold TNS before repair, fast        -3.88       -13.0       -5.8
delay cells after the tree step     409         623         555
setup at slow after the tree step   +0.127      +0.042      -0.641
global route: hold endpoints        447         1,208       1,175
global route: delay cells added     442         1,141       about 1,000
global route, overflow              0           0           stopped
==================================  ==========  ==========  ==========

The incremental global route that stalled in hold repair once gates were
cloned (*Clock gates near their registers*, section 2) did not stall in
either run. Each repair on global routes finished in one pass with 208 and
324 cloned gates, each gate behind its own buffer. The place of the earlier
overflow was not found, so which change removed the stall is not known.

Two limits showed in run H. The shift paths were not spared the function
margin: holding scan_en low leaves the scan flops' hold check at SCD in
place, so the repair on global routes gave 1,141 delay cells at its
0.10 ns margin in the base, against 611 in release 1.2. And the enables
of the new gates lose the gates' lead over their registers: the final
revision's tree step ended at -0.641 ns on a synthesized gate's enable
(_46325_/GATE), which the repair on global routes resized to +0.094 ns.

The final revision's global routing itself had no overflow (Metal3 at
60% of its resource), and its hold repair added about 1,000 delay cells,
0.9% of the area by the resizer's count. The first antenna round then
placed 156 diodes, and the incremental global route that follows stopped::

   [INFO GRT-0015] Inserted 156 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: route.tcl, 193 GRT-0232

Run H's final revision therefore ends at global routing. Its next attempt
needs the hold repair on global routes to add far fewer cells: the tree
step's margin of 0.05 ns for every path, or the scan flops' SCD hold
checks taken out of the margin repair by disabling their timing arcs,
rather than scan_en held low.

5 Run H's base, routed and judged
=================================

The base went on through detailed routing, both ECO rounds and the finish
stage to GDS. After detailed routing it read -0.718 ns of setup at slow,
on an event-queue entry's clock gate enable, and the first ECO round
brought it to -0.010 ns. Sign-off's slack, clocks, electrical and power
checks were then run on the finished database, with the reference
Liberty::

   PASS  electrical   19 of 19 items passed, 60 s
   FAIL  slack        35 of 36 items passed, 60 s
           fail setup/func/slow_1p08V_125C: -0.039115 ns (at least 0), u_fit_solver.phase[20]$_DFF_PN0_/Q to u_fit_solver.u_clock_gate.u_cell_channel_1/GATE; 1 of 15467 endpoints miss, by 0.03911 ns in all
   PASS  power        4 of 4 items passed, 113 s
   PASS  clocks       16 of 16 items passed, 148 s
   figures: power_mw=51.854 period_ns=8.333 setup_slack_ns=-0.039115 hold_slack_ns=0.033042

The following table gives the base against release 1.2 on the same
Liberty. Power comes from scripts/power_breakdown.tcl on the power check's
folder, and the skew from the clock tree report with the extracted
parasitics.

=====================================  =============  =============
figure                                 release 1.2    run H
=====================================  =============  =============
power on the workload                  54.59 mW       51.85 mW
register clock pins                    23.04 mW       13.88 mW
clock tree buffers and inverters       11.58 mW       14.92 mW
clock wire                             3.66 mW        6.57 mW
clock gates                            0.19 mW        0.67 mW
SRAM macros                            11.19 mW       11.19 mW
registers, logic and delay cells       4.92 mW        4.62 mW
register skew, slow                    0.872 ns       0.736 ns
hold delay cells, spares aside         1,366          1,714
setup at slow, func                    +0.060 ns      -0.039 ns
hold at fast                           +0.0331 ns     +0.0330 ns
electrical                             fail           pass
=====================================  =============  =============

The clock gates did what the breakdown promised at the registers: their
clock pins drew 9.2 mW less. The tree gave 6.7 mW of that back. It now
carries 324 gates, each with a buffer of its own and a wire from its tap,
and its early gates are delayed by sg13g2_buf_8 cells, the trunk's
buffer, one for every 0.1 ns. The net saving is 2.7 mW, or 5.0%, against
the 10% asked for. The setup miss is a gate enable: an RTL gate's enable
is timed to the clone's clock pin, which stands 0.4 ns or more ahead of
its registers. The skew lies in channel_0, where a gate of the correction
unit came 0.48 ns early and the noise model's unreset read registers
0.26 ns late.

6 Open
======

Run H meets none of release 1.3's layout targets yet: skew 0.736 ns
against 0.50, 1,714 delay cells against at most 683, 51.85 mW against
48.8 mW, setup 0.039 ns short, and hold at fast 0.07 ps under release
1.2's +0.0331 ns. Its final revision stopped at global
routing. The next attempt, from these figures:

* delay buffers for early gates of a small cell, and fewer gate clones
  where a gate's registers stand within one region, since the tree's own
  power rose by 6.7 mW;
* the hold repair on global routes at one margin of 0.05 ns, or with the
  SCD checks out of the margin repair, against the 1,141 cells of run H;
* the gates balanced again on global routes, as the regions are for the
  final revision;
* the enables of gates with a large lead restructured or their gates
  tapped later, against the setup miss.

Not run: the final revision past global routing, every sign-off check but
slack, clocks, electrical and power on the base, and the own checks on
the routed base.

7 Second attempt, global routing of run H's final tree
======================================================

Before the release run, the second attempt's global routing step (commit
9d21c98, flow/route.tcl) was run once on run H's final revision's tree
database, at 8 threads, to see the fixes of the plan's section 16.4 where
run H had stopped. The regions were balanced again in two rounds (ten
delay buffers), and then the gates: 234 of the 367 gates were early by
more than half a step, the worst by 0.763 ns, and took 514 sg13g2_buf_2
delay buffers in the two rounds. After them every gate's registers lay
between 0.049 ns early and 0.303 ns late against their target. Those
buffers switch in every cycle, ahead of their gates, and cost power that
the release run will show. The repair gave::

   [INFO RSZ-0046] Found 150 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 140 hold buffers.
   [INFO RSZ-0046] Found 93 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The first repair is the function margin with the SCD checks taken out,
the second the shift paths to 0.05 ns, which inserted nothing and left 93
shift endpoints between +0.037 and +0.05 ns on the estimate. Antenna
repair then placed 134, 40, 26, 9 and 9 diodes in its five rounds, and
global routing ended without overflow, where run H had stopped after the
first 156. The step ended at -0.791 ns of setup at slow, on a path from
u_pixel_input.hold_count[0] to u_pixel_input.idle_count[1] whose
sg13g2_nor2_1 drives 59 fF at a slew of 0.80 ns, against +0.145 ns after
the setup repair: the legalization around the repair moved a cell by up
to 242 um, as in run H. The ECO rounds are left to mend that path. The
step took about 15 minutes beside other runs.

8 Second attempt: make signoff of e68481a
=========================================

``make signoff SIGNOFF_FLAGS=--record`` was started on commit e68481a at
22:04 from an empty build folder, with the fixes of the plan's section
16.4. Two starts before it were stopped within five minutes: the first
on 9d21c98, since the ECO rounds' hold margin was then raised to 0.045 ns
(e68481a), and the second because it lacked ``--record``, without which
sign-off's record check compares release 1.3 with release 1.2's figures.
The base reached GDS and its hand-off views at about 00:25, in 2 hours
21 minutes. Its stage times, in seconds: tree 2,130, global routing 2,154,
detailed routing 1,470, ECO rounds 1,094 and 765, finish and GDS 145.

The final revision's detailed routing took 3,697 s and read -1.759 ns of
setup at slow on the extracted wires (TNS -75 ns), on paths from
swath_active into u_pixel_input, whose weak gates (sg13g2_nand4_1 at
1.27 ns of slew) drive wires between the channel and the western strip.
The first ECO round repaired to +0.120 ns on its own estimate, rerouted
788 nets, and its detailed routing still held 3,883 markers in its
fourth pass, at about ten minutes a pass. The run was stopped there at
01:15, before either revision's own checks and whole ``signoff run``,
since it could not end inside the session.

Sign-off's slack, clocks, electrical and power checks were run on the
base's finished database, with its own output folder::

   FAIL  electrical   17 of 19 items passed, 134 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_noise_ram.u_macro/A_DOUT[13] 67.73 fF (at most 64)
   PASS  power        4 of 4 items passed, 134 s
   FAIL  slack        35 of 36 items passed, 134 s
           fail setup/func/slow_1p08V_125C: -0.11538 ns (at least 0), u_fit_solver.phase[20]$_DFF_PN0_/Q to u_fit_solver.u_clock_gate.u_cell_channel_0/GATE; 1 of 15469 endpoints miss, by 0.1154 ns in all
   PASS  clocks       16 of 16 items passed, 224 s
   figures: power_mw=53.238 period_ns=8.333 setup_slack_ns=-0.11538 hold_slack_ns=0.044135

The following table gives the base against run H and release 1.2 on the
same Liberty. Power by group comes from scripts/power_breakdown.tcl, the
skew from the clock tree report and the delay cells from
scripts/delay_cell_report.tcl, spares aside.

=====================================  =============  =============  =============
figure                                 release 1.2    run H          e68481a
=====================================  =============  =============  =============
power on the workload                  54.59 mW       51.85 mW       53.24 mW
clock tree buffers and inverters       11.58 mW       14.92 mW       15.73 mW
register clock pins                    23.04 mW       13.88 mW       13.88 mW
clock wire                             3.66 mW        6.57 mW        6.82 mW
register skew, slow                    0.872 ns       0.736 ns       0.901 ns
hold delay cells                       1,366          1,714          1,301
setup at slow, func                    +0.060 ns      -0.039 ns      -0.115 ns
hold at fast                           +0.0331 ns     +0.0330 ns     +0.0441 ns
electrical                             fail           pass           fail
=====================================  =============  =============  =============

Three of the fixes worked as meant. The SCD false path kept the shift
paths out of the function margin: global routing added 169 delay cells
in the base (19 and 150) against run H's 1,141. The sg13g2_buf_2 chains
of early gates drew 0.50 mW against the buf_8 chains' 1.50 mW. The ECO
rounds' hold margin left +0.044 ns at fast, above release 1.2's.

The balance of gates on global routes did not. 223 of the base's gates
were early by 0.10 to 0.86 ns (median 0.24 ns) on global routes and took
650 sg13g2_buf_2, which switch in every cycle ahead of their gates and
drew 2.30 mW, more than the chains saved. The skew rose to 0.901 ns, and
its ends are gates: 57 gates stand on the trunk, above the regional
roots, where the late-gate rule had tapped them and where the regions'
delay buffers on global routes do not reach them (their registers span
0.83 ns, to u_delay_line.mark_queue[402] at 3.177 ns), and the strip with the fewest registers, strip_0_2, whose mean
came out 0.32 ns ahead of the register mean after the ECO rounds.

The setup miss is run H's path again. u_fit_solver's RTL gate stands as 11
gates in four regions and on the trunk, and its enable, from phase[20] through
an sg13g2_nand4_1, drives their GATE pins over the whole block: the nand
drove 109 fF at 1.96 ns of slew. The ECO rounds resized drivers on the
path, and a resized driver's nets lose their extracted parasitics, so the
resizer read the path as met and stopped. Of the 1,301 delay cells, the
report finds 160 whose paths fail hold without them; the rest serve the
margins of the tree step (0.05 ns), global routing (0.10 and 0.05 ns) and
the ECO rounds (0.045 ns). By class: scan shift 769, register to register
321, port paths 145 (119 on dmw_in_data, whose registers came out
0.44 ns after the register mean at slow against the 0.25 ns lead that
the tree gave them), macro inputs 66.

9 Trials after the second attempt
=================================

Three trials were run beside it on copies of the flow, the base revision
only.

Leaf buffers sized to their load (run L). Run H's placement was taken
through the second attempt's flow with one change in the tree step: a
leaf buffer of the tree builder (sg13g2_buf_8) whose loads are at most
eight registers within 120 um gets sg13g2_buf_4, before the regions and
gates are balanced. 237 leaves changed. The run used 4 threads at the
lowest priority. Its tree step ended with 415 delay cells (spares
included) against the second attempt's 672, and global routing added 266
(216 and 50), with 351 gate delay buffers in place of 650. Sign-off's
checks on its finished database::

   FAIL  electrical   17 of 19 items passed, 129 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_noise_ram.u_macro/A_DIN[4] 0.6462 ns (at most 0.5952)
   PASS  slack        36 of 36 items passed, 129 s
   PASS  power        4 of 4 items passed, 136 s
   PASS  clocks       16 of 16 items passed, 228 s
   figures: power_mw=50.373 period_ns=8.333 setup_slack_ns=0.33736 hold_slack_ns=0.0439

Power fell by 2.87 mW against the second attempt, to 7.7% below release
1.2's 54.59 mW, and the register skew was 0.749 ns. Its routed database
holds 740 delay cells, spares aside: scan shift 408, register to register
301, port paths 22 and macro inputs 9, against the second attempt's 1,301
and a target of at most 683. Its electrical miss is
again a noise-model pin, this time an input's slew.

Slow outputs on setup misses (on the second attempt's routed base). A
third ECO round was run on the database of the second, with one step
added before the repairs: every gate on a path that misses setup on the
extracted wires, whose output slew is over 0.80 ns, gets its next size,
or an sg13g2_buf_8 beside its output where it has none. It buffered the
sg13g2_nand4_1 of the enable path (1.956 ns of slew), and the flow's
timing on the round's extracted database read +0.309 ns of setup at slow
and +0.045 ns of hold at fast, from -0.115 ns. The round also moved the
capture register of A_DOUT[13] beside its pin, and the pin still read
0.07 pF afterwards: the wire that loads it lies on the macro's side.

The same round was then run on run L's routed base, whose sign-off had
read one SRAM input over its slew limit, with a second step added: the
driver of an SRAM input whose slew on the extracted wires is over
0.50 ns gets its next size. With the slow-output step on missing paths
only, the round found no such path at its start (+0.337 ns), sized nine
macro input drivers, among them noise_wdata[4] for A_DIN[4], and ended
at -0.030 ns behind the fit solver's sg13g2_nand4_1 (1.938 ns of slew)
on the next extraction. With the step taking every path within 1.0 ns of
setup slack, it sized or buffered 18 gates, 17 of them on clock gate
enables, and the next extraction read +0.337 ns of setup at slow,
+0.043 ns of hold at fast and no slew, capacitance or fanout miss in the
flow's own check.

The flow at commit 666ff5e was last run through the tree step and global
routing of the final revision, from the second attempt's placement, at 8
threads. The leaf rule changed 341 leaves. The tree step ended at
-0.117 ns of setup at slow (the second attempt: -0.762 ns) with 407
delay cells, spares included (572). Global routing balanced the gates
with 573 delay buffers, to between 0.091 ns early and 0.274 ns late,
added 301 and 66 delay cells in its two hold repairs (140 and 92), placed
155, 51, 14, 2 and 2 antenna diodes and ended without overflow, at
-0.464 ns of setup (-0.399 ns) and +0.020 ns of hold. Its detailed
routing was not run.

A first script to remove the delay cells that hold no longer needs, one
at a time on the extracted wires, read -8.09 ns of setup after removing
757 of them in 3 s, so its netlist edits had left the timing graph
inconsistent. It was not used.

10 Third attempt: make signoff of b8b3f3d
==========================================

``make signoff SIGNOFF_FLAGS=--record`` was started on commit b8b3f3d
at 02:55 from an empty build folder, alone on the machine, with the
flow of the plan's section 16.5 at 8 threads a revision. It ended at
about 06:50 with make's error status, and neither revision was signed
off. The following table gives the stage times in seconds.

=======================  ======  ======
stage                    base    final
=======================  ======  ======
placement                112     138
clock tree               1,894   2,093
global route             442     866
detailed route           1,938   2,653
ECO round 1              910     3,333
ECO round 2              833     3,059
finish, GDS and views    242     352
=======================  ======  ======

The base reached its views at 04:40. Its own checks stopped at the
four-state reset check of its final netlist::

   RESET XCHECK FAIL: control outputs unknown in 1200 of 1200 clk cycles

on scan_out[0]. Chain 0 ended on u_registration.current_left[6], a
register of the pixel path with a reset, which takes its unknown data
inputs once reset is released. The same check passed on the
synthesized netlist. DR-27 had named this weakness for the base, whose
chains had ended on registers that stay known by the placement, not by
rule. The make run then left the base's ``signoff run`` out. The flow's
own final report read setup +0.374 ns at slow and hold +0.044 ns at
fast, and two limits: A_DIN[4] of the noise RAM at 0.62 ns of slew
against 0.60 ns, and fanout17579 at a fanout of 9 against 8. The second
ECO round had moved noise_rdata[14] beside A_DOUT[14] for its load of
0.07 pF, and the scan net from noise_wdata[4], which also drives
A_DIN[4], then reached the moved register (run L's miss again). The
fanout buffer drives five of the fit solver's cloned clock gates and the
four antenna diodes on their pins.

The final revision's tree and global routing repeated the trial of
section 9 (-0.117 and -0.464 ns). Its detailed routing read -1.351 ns
of setup at slow (TNS -50.2 ns) on the extracted wires, and its ECO
rounds brought that to -0.704 and -0.347 ns. The first round routed 827
nets again to 0 markers, where the second attempt had
stopped at 3,883. Every own check passed: floorplan (53.4% of the
netlist, 54.7% with the spares), spares with their planted faults, the
four-state and noise-table reset checks on both netlists, scan shift
through 8 chains, the views against the DEF, the clock tree report, the
presetn sweep with its planted fault, and the macro match with its
planted fault. Sign-off gave::

   FAIL  slack        35 of 36 items passed, 107 s
           fail setup/func/slow_1p08V_125C: -0.3468 ns (at least 0), u_pixel_input.hold_count[0]$_DFFE_PN0P_/Q to u_pixel_input.mark_delay[272]$_DFF_PN0_/D; 20 of 16518 endpoints miss, by 3.423 ns in all
   figures: ... power_mw=58.176 period_ns=8.333 setup_slack_ns=-0.3468 hold_slack_ns=0.044311 ...
   SIGNOFF FAIL ddc_channel_final (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

Its electrical check passed, although the flow's report counted 12 and
9 loads on two fanout buffers whose nets carry antenna diodes: sign-off's
fanout leaves the diodes' pins out. The worst paths run through weak
gates on long wires of the western strip and the cloned gates' enables:
an sg13g2_nor3_1 on the worst path drove 0.105 pF at 2.04 ns of slew
after the detailed route. On the database after the first round, the
extracted wires read -0.704 ns and placement estimates of the same
wires +0.377 ns.

The base trial. The run's routed base (5_2_route.odb) was taken through
both ECO rounds again in a copy of the flow with two changes: each
register that a round moves beside a macro pin has the driver of each
of its input nets sized up where that net also drives an SRAM input,
and a net over the fanout limit, antenna diodes counted, is split after
the round's antenna repair and routed again. The second round sized
noise_wdata[4] to sg13g2_sdfrbpq_2 with the move of noise_rdata[14],
and the flow's final report had no limit miss. Sign-off's whole run on
it, with its own output folder, gave::

   figures: ... power_mw=50.388 period_ns=8.333 setup_slack_ns=0.37372 hold_slack_ns=0.044021 ...
   SIGNOFF PASS ddc_channel: 31 passed; not applicable: rebuilt, levels, record

Its own four-state reset check of the final netlist failed as in the
run, since its chains are the run's. With the scan_out gates of the
final revision in the base too (flow/settings.tcl), the base's placement
of the same RTL stitched the same chains and its netlist passed the
four-state reset check.

The final trials. The run's final database after the first round was
taken through the second round again with one change: a gate on the
slow-output list takes larger sizes while its slew on the extracted wire
stays over 0.80 ns, and the output buffer where its largest size leaves
it over. Its next extraction read -0.333 ns (the run: -0.347 ns), with
the same ends. A third round on that database, with the same flow,
repaired to +0.238 ns on its own estimate, routed 108 nets again, ended
its detailed routing with one short on Metal4 after 20 passes, and read
-0.520 ns on its next extraction (TNS -3.94 ns), now on
u_pixel_input.idle_count[0]. More rounds do not converge while the
resizer's estimate of a changed net stays so far from its routed wire.

Two measurements on the final revision's database after the first round
locate the gap. The ECO rounds read the extracted wires, and the resizer
warns that it has no estimated parasitics (EST-0027), so a net that it
changes is timed from the Liberty's wire load alone, with no routed
wire. Placement estimates of the same database (estimate_parasitics
-placement with the flow's wire RC) read the block at +0.377 ns against
-0.704 ns extracted, and on the 1,912 nets of the 200 worst setup paths
the extracted wire capacitance was a median 1.29 times the estimate
(1.25 for nets under 10 fF, 1.31 for those over 60 fF; net18879 0.441
against 0.364 pF). A round that first set placement estimates and then
read the extracted wires over them, so that changed nets would get an
estimate, was refused by the tool (EST-0104, inconsistent parasitics
state) before its first repair.

The following table gives the third attempt against release 1.2 on the
reference Liberty. Power comes from scripts/power_breakdown.tcl on
sign-off's power folder, the skew from the clock tree report, and the
delay cells are the sg13g2_dlygate4sd* cells outside the spare islands.

=====================================  ===========  ===========  ===========  ===========
figure                                 1.2 base     base trial   1.2 final    final run
=====================================  ===========  ===========  ===========  ===========
power on the workload                  54.59 mW     50.39 mW     59.55 mW     58.18 mW
clock tree buffers and inverters       11.58 mW     13.76 mW     12.94 mW     16.10 mW
clock gates                            0.19 mW      0.67 mW      0.20 mW      0.75 mW
register clock pins                    23.04 mW     13.82 mW     25.59 mW     16.35 mW
clock wire                             3.66 mW      6.39 mW      4.01 mW      8.22 mW
register skew, slow                    0.872 ns     0.776 ns     1.189 ns     1.316 ns
hold delay cells                       1,366        744          1,234        865
setup at slow                          +0.060 ns    +0.374 ns    +0.063 ns    -0.347 ns
hold at fast                           +0.0331 ns   +0.0440 ns   +0.0312 ns   +0.0443 ns
=====================================  ===========  ===========  ===========  ===========

The register clock pins draw 9.2 mW less in each revision, and the tree,
the gates and the clock wire give 4.8 mW (base) and 8.4 mW (final) of it
back. The final revision's skew is the trunk's: its 422 gated registers
tapped on the trunk spread by 0.979 ns, to u_delay_line.mark_queue[662]
at 3.641 ns. In the base the trunk's 595 gated registers spread by
0.776 ns, which is the whole skew.
