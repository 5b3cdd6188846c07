====================================
Clean make signoff of both revisions
====================================

1 Run
=====

A clean checkout of commit b8895d2 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` in one piece: both revisions side by
side to GDS and their views (8 threads each), then the project's own checks
and ``signoff run -j 7`` on each, side by side. It took 148 minutes. The
following table gives the stage times from ``reports/*.time``. Detailed
routing and the ECO rounds shared the machine with scratch runs of the
clock-tree study for part of their time, so they ran slower than alone.

=======================  ============  =============
stage                    base          final
=======================  ============  =============
synthesis                26 s          29 s
placement                234 s         241 s
clock tree               236 s         237 s
global route             378 s         441 s
detailed route           2,636 s       2,632 s
ECO round 1              961 s         1,719 s
ECO round 2              437 s         844 s
finish and GDS           184 s         213 s
views                    192 s         206 s
sign-off run             36 min        37 min
=======================  ============  =============

2 Results
=========

The own checks passed on both final databases and netlists:
check_floorplan (51.0% and 54.3% utilization), scan_shift_check (8
chains), reset_xcheck and table_reset_check on the synthesized and the
final netlist, check_handoff on the views, and for the final revision
check_macro_match (8 macros equal the base's), whose planted fault was
refused as it should be. The sign-off verdicts were::

   SIGNOFF FAIL ddc_channel (not signed off): 29 passed; failed: clocks
   SIGNOFF FAIL ddc_channel_final (not signed off): 27 passed; failed: slack, clocks, electrical

The following table sets the sign-off figures against the fourth whole run
of commit 97695a6, which passed.

========================  ==============  ==============  ==============
figure                    run 4, 97695a6  base, b8895d2   final, b8895d2
========================  ==============  ==============  ==============
setup slack, slow         +0.337 ns       +0.079 ns       -0.407 ns
hold slack, fast          +0.046 ns       +0.049 ns       +0.052 ns
clock slew, typical       129 ps          140 ps          458 ps
port skew, clk, slow      0.340 ns        0.855 ns        within 0.5 ns
power                     54.07 mW        53.87 mW        57.16 mW
static IR drop            0.104%          0.094%          0.086%
cell area                 821,638 um2     821,807 um2     875,002 um2
hold delay cells          44              33              31
========================  ==============  ==============  ==============

3 Diagnosis
===========

Base. Both failing items are the clk port skew at the write bus's 128
output registers::

   fail port_skew/func/slow_1p08V_125C/clk: 0.85539 ns (at most 0.5),
        dmw_out_data[56]$_DFF_PN0_/CLK at 3.204, mean 2.349; 128 of 357 port registers over

The run's clock-tree script tapped every gate within 150 um of it
(runs/cts_gate_locality.rst). The write bus's north gate stands in the
column at the north edge, and the only taps that near are deep in the
histogram channel's tree, so the north stage's clock came 0.86 ns after the
register mean. Hold improved as intended (33 delay cells, none of them on
the accumulator's tree before the second round, which mended one scan
path there by 3 ps), but the port budget is a target, so the change was
taken out again (commit 9123dee), restoring the tree of run 4.

Final. Its faults are recorded in runs/final_first.rst: the weighted
product stage of the patch (-0.407 ns), the write bus's north stage placed
at the south edge with the clock and slew misses that follow from it, and
the scan enable tree. They stand in signoff/pending.

4 Base again
============

A second clean checkout, of commit 9123dee, built and signed off the base
alone (``make REVISION=base signoff-revision``), since the clean run of
both revisions takes about 2.5 hours. Its result follows.

It ran the same stage scripts as the signed-off build of commit 97695a6,
and reproduced its figures at every stage (global route -0.075 ns setup
and +0.063 ns hold, detailed route -0.211 ns and -0.057 ns, 44 hold delay
cells). Stage times: placement 190 s, clock tree 236 s, global route 356 s,
detailed route 1,712 s, ECO rounds 856 s and 453 s, finish and GDS 169 s, views
191 s. In the sign-off run, at 14 cores, DRC was the longest check at 27
minutes.
The project's own checks passed as in section 2, and the sign-off run
gave::

   SIGNOFF PASS ddc_channel

with setup slack +0.337 ns at the slow corner, hold slack +0.046 ns at the
fast corner, clock slew 129 ps at typical, power 54.07 mW, static IR drop
0.104% and cell area 821,638 um2. runs/signoff.csv holds this run's base
figures and the final revision's of the run of section 1.
