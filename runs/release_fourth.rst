===========================================
Release 1.0: clean make signoff of ea79d32
===========================================

1 Run
=====

A clean checkout of commit ea79d32, whose RTL, constraints, flow and
sign-off configuration equal those of commit 199ec2a, ran ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder. It built both
revisions side by side from synthesis to GDS and their hand-off views, ran
every own check on both, and then the whole ``signoff run`` of each. The
run took 135 minutes and ended with exit status 0.

The following table gives the stage times, in seconds, at 8 threads a
revision.

==================  ======  ======
stage               base    final
==================  ======  ======
placement           175     222
clock tree          226     254
global route        329     441
detailed route      2,090   2,783
ECO round 1         760     1,326
ECO round 2         401     453
finish and GDS      114     96
==================  ======  ======

2 Results
=========

The run reproduced the results of the run of section 4 of
release_third.rst, which restarted from the ECO rounds: both revisions'
final netlists have the same MD5 as that run's, and so do the final
revision's synthesized netlist and its global and detailed route reports.
The hand-off views equal that run's too, apart from the dates in the SPEF
header and in the GDS library and cell records.
``signoff run --record`` wrote the same 17 figures to runs/signoff.csv as
that run did, so the committed file is unchanged.

Every own check passed on both revisions: the floorplan check (51.0% and
54.9% utilization), the four-state reset check and the noise-table reset
check on the synthesized and the final netlist, scan shift through 8
chains, the views against the DEF, and for the final revision the macro
match, which then refused its planted fault::

   MACRO MATCH PASS: 8 macros equal the base's
   MISMATCH u_hist_ram1.u_macro: base RM_IHPSG13_2P_512x32_c2_bm_bist (1012320, 1035720) R0, final RM_IHPSG13_2P_512x32_c2_bm_bist (1012800, 1035720) R0
   MACRO MATCH FAIL: 1 of 8 macros differ

Sign-off gave::

   SIGNOFF PASS ddc_channel_final: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ddc_channel: 30 passed; not applicable: frozen, rebuilt, levels, record

The following table lists the main figures of both revisions.

========================  ==============  ==============
figure                    base            final
========================  ==============  ==============
setup slack, slow         +0.337 ns       +0.162 ns
hold slack, fast          +0.046 ns       +0.043 ns
clock slew, typical       129 ps          127 ps
port skew, clk, slow      0.340 ns        0.185 ns
power on the workload     54.07 mW        58.64 mW
static IR drop            0.104%          0.129%
cell area                 821,638 um2     887,528 um2
logic cells               29,918          32,714
line and branch coverage  99.2%, 98.6%    99.2%, 98.7%
mutants killed            93.3%           96.7%
DRC and router markers    0, 0            0, 0
========================  ==============  ==============

The final revision's frozen check found no change to the base's pins, pin
order or outline. Its worst setup path is u_fit_solver.product[0] to
offset_sum[22], and its worst hold path noise_wdata[15] to the noise
table's A_DIN[15]. The base's worst setup path ends at an event queue
entry's clock gate (+0.337 ns), and its worst hold path inside the fit
accumulator (+0.046 ns).

3 Release bars
==============

After the run, ``signoff run signoff/NAME.toml -j 7 --release --out
build/signoff_release/NAME`` judged each revision's results of that build
folder again under the release bars, in which no item may be open and the
record check compares the figures with runs/signoff.csv. Both passed::

   SIGNOFF PASS ddc_channel: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ddc_channel_final: 31 passed; not applicable: rebuilt, levels, faults

A release of over 10,000 cells leaves the kit's extra DRC rules out (590
rules run against 862 in the run of section 1), so the run of section 1
is the stricter DRC of the two. Both gave no marker.

4 What was not checked
======================

DRC ran the kit's deck without the density rules, since the chip adds the
metal fill, and treats the SRAM macros as black boxes, as LVS does. The
static IR drop assumes the chip's TopMetal2 straps every 100 um over the
block's TopMetal1 pins. The SRAMs are timed and their power is estimated
with the kit's Liberty views. The hold repairs behind the fit
accumulator's clock gate remain, as in every earlier build
(cts_gate_locality.rst).
