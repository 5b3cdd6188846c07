=================================
Clock tree by region, not by die
=================================

1 Runs
======

Both runs start from the same placed database (depth 21, the outline before
RTL freeze, 36,415 cells) and use ``flow/cts.tcl`` with the clock-tree
section of ``flow/backend_settings.tcl``. Each was then routed globally in a
scratch session with the adjustments of the routing section (Metal2 0.30,
Metal3 0.30, Metal4 0.10, Metal5 0.20) to read the clock as the router sees
it. Timing is func mode, slow corner for setup and fast corner for hold
unless marked, with 5% derates. Arrivals are the clk register pins' mean of
early and late at the slow corner.

2 Stock tree
============

The first run built one tree for the whole die with the tree builder's
defaults for this kit (clusters of 8, a buffer every 100 um), with the
macros' clock pins tapped afterwards. Timing after the tree looked clean,
but global routing showed the clock nets detouring around the macro rows.
The worst hold path at global route, at the slow corner::

   1  0.342  2.136  1.344  3.479 ^ u_fit_bank.g_entry[6].u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
   2  0.097  0.136  1.167  4.646 ^ clkbuf_0_u_fit_bank.g_entry[6].entry_clk/X (sg13g2_buf_16)
   ...
                                  -1.889   slack (VIOLATED)

The gate stands in the histogram channel at x = 470 um beside its enable,
while its 36 registers are spread over the east strip, the column and the
histogram channel, and its clock comes from the main channel. The tree was
balanced on straight wires over the macros; the router took the net
through the east strip, 1,800 um where the estimate had 450. Of 1,926 clock
nets, 82 ran more than 200 um longer than their pins' bounding box, up to
2,200 um.

3 Regional tree
===============

The clock is now split into regions that no macro crosses, found from the
macro rows: the channel south of rows 2 and 3 with row 4, the channel north
of them with row 1, and the three strips of rows 2 and 3 (west, column,
east). Each region has a root buffer among its registers, fed by a buffer
chain from the clock pin up the column and along the channel. A clock gate
whose registers lie in several regions is cloned, one gate for each region,
and every gate stands among its registers. The tree builder then builds one
tree for each region and each gated net. Delay buffers in front of the
earlier roots balance the regions, and each gate is tapped from the
ungated tree where its arrival plus its subtree's delay meets the register
mean. The macros are tapped 0.4 ns ahead of that mean.

4 Results
=========

The following table compares the two trees.

==================================  ================  ================
figure                              stock tree        regional tree
==================================  ================  ================
setup WNS after tree                +0.072 ns         +0.109 ns
hold WNS after tree, slow / fast    +0.077 / +0.050   +0.095 / +0.023
hold buffers                        1,053             805
arrival after tree, min to max      2.19 to 3.53      1.96 to 2.94
arrival at global route, min-max    2.44 to 5.79      2.04 to 3.01
arrival at global route, p5-p95     2.55 to 3.99      2.37 to 2.87
setup WNS / TNS at global route     -1.49 / -31.1     -0.27 / -2.17
hold WNS at global route, slow      -1.889 ns         +0.006 ns
hold WNS at global route, fast      -1.302 ns         -0.017 ns
overflow                            0                 0
==================================  ================  ================

The macros' offsets after the tree were 0.27 to 0.56 ns against the 0.4 ns
planned. The taps are chosen among the tree's buffers with room for a
load, so the offset moves in steps of one buffer where few taps stand near
a macro.

5 Left open
===========

At global route the north channel's registers still arrive 0.23 ns after
the south channel's and the west strip's 0.18 ns before, because the
regions are balanced on estimated wires. The worst setup path at global
route is a data path (``pair_x[6]`` to ``u_correction.live_pipe[1]``) whose
flop drives a long wire, which repair at global route is expected to mend.
