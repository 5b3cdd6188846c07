==========================================
First implementation of the final revision
==========================================

1 Run
=====

The final revision (the base RTL with ``eco/final_interpolation.patch``)
was built with the base's stage scripts and settings into
build/ddc_channel_final, in the clean ``make signoff`` of commit b8895d2
(runs/release_first.rst), side by side with the base at 8 threads each.
Timing below is func mode from the flow's own extraction, with 5% derates
and 250 ps setup uncertainty.

================================  ==========  ==========  ==========  ==========
stage                             setup WNS   setup TNS   hold WNS    hold WNS
                                  slow (ns)   slow (ns)   slow (ns)   fast (ns)
================================  ==========  ==========  ==========  ==========
placement (ideal clocks)          +0.569      0           -0.662      -0.274
clock tree                        +0.206      0                       +0.050
global route, unrepaired          -0.299      -0.801                  -0.145
global route, repaired            +0.099      0                       +0.054
detailed route, extracted         -0.194      -0.263      +0.154      +0.053
after ECO round 1                 -1.184      -10.522     -0.957      -0.277
after ECO round 2, final          -0.627      -1.651      +0.116      +0.028
================================  ==========  ==========  ==========  ==========

The final netlist has 32,425 cells without buffers (29,918 in the base),
and the project's floorplan check measures 54.3% utilization as the plan
defines it (51.0% for the base), against the plan's 55%. Pins and macros
equal the base's (sign-off frozen check and scripts/check_macro_match.tcl,
which was also seen to fail on a copy with u_hist_ram1 moved by one site).

2 Faults found
==============

2.1 Write bus north stage at the south edge
-------------------------------------------

Global placement put all 128 registers of the write bus's north stage
(dmw_out_data) beside the south pins, at y = 102 um, where the base has
them at y = 1,255 um beside the north pins. Nothing in the flow places the
stages, and in the base global placement had put them right by chance. The
wire from each register to its north pin then ran 1,150 um, and the first
ECO round buffered it badly::

   2.954 ^ wire20380/A (sg13g2_buf_1)
   5.598 ^ wire20380/X (sg13g2_buf_1)     0.656 pF, slew 4.149 ns
   7.187 ^ dmw_out_data[79] (out)
                  -1.184   slack (VIOLATED)

The same round buffered 62 long clock wires with 103 buffers, against 15
and 24 in the base, most of them on the north stage's gated clock, and
hold at the slow corner fell to -0.957 ns. The second round repaired the
port paths and the hold misses, with 31 delay cells.

A placement step that stacks each stage's registers in the column beside
its own edge, in pin order and fixed, before global placement, was tried
on the final revision's placement: all 128 north registers then stood
beside the north pins. It changes the base's placement too, and the base
was being signed off again on the flow as it is, so the step was not
committed. It goes in with the next run of both revisions.

2.2 Weighted difference stage
-----------------------------

The remaining setup misses are all in one stage of the patch, the product
of the 5-bit neighbour weight and the 13-bit offset difference::

   u_correction.delta_weight[3] -> u_correction.share_offset[16]   -0.627 ns

Each weight bit drives every partial-product gate of its row, and the
product's carry chain is about 20 gates deep. The stage showed +0.94 ns at
placement before repair, so the placed figure that the patch was judged by
did not predict the routed one.

3 Sign-off
==========

The sign-off run on this database gave::

   SIGNOFF FAIL ddc_channel_final (not signed off): 27 passed; failed: slack, clocks, electrical
   fail setup/func/slow_1p08V_125C: -0.40712 ns (at least 0), u_correction.delta_weight[3]$_DFF_PN0_/Q
        to u_correction.share_offset[16]$_DFF_PN0_/D; 4 of 16014 endpoints miss, by 0.7717 ns in all
   fail slew/func/typ_1p20V_25C: 458.26 ps (at most 150), u_fit_bank.entry[133]$_DFF_PN0_/CLK; 16 of 7734 pins over
   fail slew/func/slow_1p08V_125C: 10 pins over; worst scan_en_tree_1166/A 2.885 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst load_slew20381/X 655.5 fF (at most 600)

Everything else passed, the frozen check of pins, pin order and outline
against the base's database among it, and bench, coverage, mutants,
equivalence, gate-level simulation, DRC and LVS on the final revision's
own netlist and layout. Hold at the fast corner is +0.052 ns, power
57.16 mW on the workload (base 53.87 mW), and static IR drop 0.086%.

4 Open
======

The final revision is not signed off, and its misses stand in
signoff/pending. The patch of commit af78112 reduces each weighted
product to sum and carry words and adds their carry over two stages, the
ring giving up four cycles in place of three, so L stays 3,096 (bench,
latency spread 0). Every interpolation stage then has at least 2.47 ns of
slack at placement, against 0.94 ns before, and the whole block +0.268 ns.
It has not been routed. The write bus stages are to be placed by script,
in both revisions, before the next run of both.
