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
