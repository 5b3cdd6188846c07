===========================================
Second implementation of the final revision
===========================================

1 Runs
======

Three runs decided the flow changes of this record, all on the patch of
commit af78112 (products in sum and carry words over two stages):

1. A clean ``make signoff`` of commit 940f9c6, which stacks the write bus's
   stages beside their pins in the final revision (DR-23). It was stopped
   in detailed routing, once its global-route figures below had shown the
   cause of a new miss.
2. The global-route step of commit 556b3c7 (region balance on global
   routes, DR-25), run alone on the clock-tree database of run 1.
3. Placement, clock tree and global route of commit 1f8051c (scan enable
   tree, DR-26) in a scratch folder, from the power-grid database of run 1.

Timing is func mode from the flow's own estimates, with 5% derates and
250 ps setup uncertainty; hold at the slow corner is given where it binds.

==================================  ==========  ==========  ==========  ==========
stage                               setup WNS   setup TNS   hold WNS    hold WNS
                                    slow (ns)   slow (ns)   slow (ns)   fast (ns)
==================================  ==========  ==========  ==========  ==========
run 1, placement (ideal clocks)     -0.197      -0.988      -0.665      -0.276
run 1, clock tree                   -0.140      -0.624      +0.052      +0.050
run 1, global route, unrepaired     -0.749      -53.50      -0.496      -0.234
run 1, global route, repaired       -0.603      -0.862      +0.095      +0.051
run 2, global route, repaired       -0.143      -0.143      +0.128      +0.058
run 3, placement (ideal clocks)     -0.200      -1.016      -0.665      -0.276
run 3, clock tree                   -0.277      -0.900      +0.059      +0.047
run 3, global route, repaired       -0.102      -0.110      +0.175      +0.079
==================================  ==========  ==========  ==========  ==========

The placed misses are in the event queue's entry logic, before the
repair of the clock-tree step, which mends them.

2 Write bus stages
==================

With the stacking step (flow setting stack_write_bus), the placement log
of run 1 reads::

   write bus south stage: 130 registers in 43 rows
   write bus north stage: 129 registers in 43 rows

and all 129 registers of the north stage (128 data and the valid) stand
between y = 1,096 and 1,255 um, beside the north pins, where run 1 of
commit b8895d2 had them at the south edge (runs/final_first.rst). The pins
span about 45 um of the column, so each stage is three registers wide.

3 Regions on global routes
==========================

Run 1 met setup after the tree's repair, but at global routing hold repair
inserted 748 delay cells, and setup then missed by 0.60 ns on one path::

   u_histogram.g_lane[2].take_one_behind  clock 2.605 ns (channel_1)
   u_histogram.g_lane[2].word_one_behind[15]  clock 1.936 ns (strip_0_0)
   three sg13g2_dlygate4sd3_1 on the increment chain, 2.09 ns in all
   -0.603 slack (VIOLATED)

The delay cells serve the histogram SRAM's write port: the increment chain
also feeds u_hist_ram2's B_DIN pins, and the SRAM's address and data
registers in the western strip were clocked before the SRAM, whose hold
time at the slow corner is 0.689 ns::

   u_hist_ram2.write_addr[8] clock 1.936 ns (strip_0_0)
   u_hist_ram2.u_macro/B_CLK 2.257 ns, hold time 0.689 ns
   -0.496 slack (VIOLATED), before repair

The tree step balances the regions' mean register arrivals on placement
estimates, to within one trunk buffer (0.1 ns). On global routes
they did not (mean register arrival at the slow corner, run 2's
measurement on run 1's tree)::

   channel_1  2.590 ns    channel_0  2.416 ns    strip_0_1  2.454 ns
   strip_0_2  2.307 ns    strip_0_0  2.052 ns

The long channels' trees come out later on global routes than the compact
strips', by up to 0.54 ns. The global-route step of the final revision now
measures the same means on the global routes and puts trunk buffers in
front of the earlier roots, in a short and a full round like the tree
step's (flow setting route_region_balance). On run 1's tree it added 12
buffers and left the regions between 2.579 and 2.634 ns. Hold repair then
found -0.415 ns at worst (a scan shift path) in place of -0.496 ns at the
SRAM, and setup after repair was -0.143 ns in place of -0.603 ns, on one
endpoint, the fit bank's neighbour read behind a chain of sg13g2_buf_1
fanout buffers from placement and two hold delay cells. The base keeps
its tree as signed off and is rebuilt unchanged.

Two ways of inserting the buffers failed first: buffers and nets made in
the database directly, with an incremental or a full global route after
them, left the parasitics estimator with invalid nets, and the repair that
follows stopped (EST-0104, inconsistent parasitics state). The buffers now
go in through the resizer's insert_buffer inside an incremental route, as
the ECO's delay cells do; the resizer's legalizer needs one detailed
placement in the session first, or it stops on a division by zero.

4 Scan enable tree
==================

The 2.885 ns slew of the final revision in the run of commit b8895d2 was
traced on the base's signed-off database (commit 9123dee): the base's worst
scan enable slews at sign-off were 1.77 ns and 1.35 ns, on nets driven by
sg13g2_buf_1 cells named fanout19615 and fanout19582, which the first ECO
round had made. Before that round each of those nets had eight tree buffers
and one antenna diode (ANTENNA_80, ANTENNA_7), nine loads against the
fanout limit of 8, and the resizer split them behind the smallest buffer,
sized without the new net's wire (0.21 and 0.28 pF once extracted). The
final revision's tree now takes at most six loads on every net above the
registers and drives its upper levels with sg13g2_buf_8 and sg13g2_buf_16
(flow settings scan_tree_fanout and scan_tree_buffers): 1,364 tree buffers
in place of 1,170, 4,000 um2 more cell area. After run 3's global route,
with its antenna diodes, no net of the tree had more than eight loads: 725
nets had eight, which the upper levels' limit of six and the tree's single
diode leave only to the nets at the registers.

5 Clean run
===========

The clean ``make signoff`` of both revisions at commit 790b4a2 is recorded
in runs/release_second.rst.
