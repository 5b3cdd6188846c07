==================================================
Release 1.2: clean make signoff of 435c3e9
==================================================

1 Run
=====

A clean clone of commit 435c3e9 ran ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder, alone on the
machine. It rebuilt release 1.1's routed databases and GDS of both
revisions side by side, applied the DROP_COUNT clear to each by the
metal-only stage, took both changes to GDS, parasitics and hand-off
views, ran every own check and then the whole ``signoff run`` of
signoff/ddc_channel_drop_clear.toml and
signoff/ddc_channel_final_drop_clear.toml. It took 114 minutes and ended
with exit status 0.

Three earlier starts did not finish. The start at commit 1e36d4a was
stopped because ``make REVISION=final`` stopped at its first stage: the
final revision's patched copy got a second, circular rule from the change
rules, which commit dbab4f7 defines only with CHANGE set. The start at
dbab4f7 was stopped because a change's scan shift check looked for the
chain list in the change's own folder, where the metal-only stage writes
none. Commit 6f40dec gives the check its revision's list. The start at
6f40dec was lost when its machine shut down before the run ended.
Commit 435c3e9 adds only the trial record to 6f40dec.

The following table gives the stage times, in seconds, at 8 threads a
revision. The stages up to GDS rebuild release 1.1. This run is about
half as long as release 1.1's because that machine was shared.

=============================  ======  ======
stage                          base    final
=============================  ======  ======
synthesis                      13      14
placement                      114     140
clock tree                     154     167
global route                   272     338
detailed route                 1,770   1,717
ECO round 1                    1,270   1,036
ECO round 2                    318     656
finish and GDS                 136     135
synthesis of the changed RTL   14      16
metal-only stage               539     590
its GDS                        61      62
hand-off views                 122     134
=============================  ======  ======

2 Release 1.1's layers
======================

The rebuilt layers give release 1.1's figures (runs/release_sixth.rst).
The base's first ECO round ended at setup +0.060 ns and hold -0.044 ns at
fast, as in that record. The ECO rounds added 16 hold delay cells to the
base and 38 to the final revision, counted as the sg13g2_dlygate4sd*
cells of 6_final.odb less those of 5_2_route.odb (1,443 less 1,427, and
1,312 less 1,274), as at release 1.1. The floorplan check gave 51.0% and
52.3% with the spares for the base and 54.9% and 56.2% for the final
revision. The spare check found 42,089 and 45,322 logic cells at a mean of
68 um from the nearest island, as at release 1.1. Sign-off's frozen
check compared each change with these databases and found no change to
the base layers, pins, pin order or outline.

Commit c77a2e9 itself was not rebuilt in this session.

3 The change in each revision
=============================

The change files are those of the plan's section 15 and of the trial
(runs/drop_clear_trial.rst). The following table gives the spares that
each uses, by island and kind, counted from eco/metal/drop_clear_base.eco
and drop_clear_final.eco.

=========  ================  ===============================================  =====
Revision   Island            Spares used                                      Count
=========  ================  ===============================================  =====
base       spare_y00_x09     nor, bigbuf, buf, 2 inv, mux, nand, xor, aoi,    10
                             tie-high
base       spare_y00_x10     mux, nand, 2 inv, nor, xor, aoi, tie-high        8
base       spare_y01_x09     bigbuf, mux, nand, 2 inv, nor, xor, aoi,         9
                             tie-high
base       spare_y01_x08     mux, nand, 2 inv, nor, xor, aoi, tie-high        8
base       spare_y00_x11     mux                                              1
final      spare_y00_x09     mux, bigbuf, buf, 2 inv, nand, xor, aoi,         9
                             tie-high
final      spare_y00_x10     mux, nand, 2 inv, nor, xor, aoi, tie-high        8
final      spare_y01_x09     bigbuf, mux, nand, 2 inv, nor, xor, aoi,         9
                             tie-high
final      spare_y01_x08     mux, nand, 2 inv, nor, xor, aoi, tie-high        8
final      spare_y00_x08     mux, nand, inv                                   3
=========  ================  ===============================================  =====

The base uses 32 spares and 4 tie-high cells, the final revision 33 and 4.
No spare delay cell was needed. The following table gives the
metal-only stage's report (build/ddc_channel[_final]_drop_clear/reports/
6_metal_eco.txt). Its wire lengths are the detailed router's, and the
slack of the touched nets is the stage's own timing at their loads, with
setup at slow and hold at the worse corner.

===================================  ============  ============
Figure                               base          final
===================================  ============  ============
actions in the change file           125           127
cuts of a logic pin                  16            16
nets touched and routed again        67            69
routed length of those nets, before  605 um        654 um
routed length of those nets, after   5,234 um      5,730 um
longest new net, drop_clear_n        390 um        510 um
drop_clear_decoded                   265 um        272 um
drop_clear_south                     265 um        270 um
drop_clear_north                     152 um        154 um
longest bit net                      197 um        245 um
other nets the router changed        5             10
largest change on such a net         2.6 um        2.9 um
router DRC markers                   0             0
antenna violations                   0             0
worst setup on a touched net         +1.250 ns     +0.659 ns
worst hold on a touched net          +0.334 ns     +0.329 ns
block setup slack, slow              +0.060 ns     +0.063 ns
block hold slack, fast               +0.033 ns     +0.031 ns
detailed routing                     493 s         539 s
stage run time                       539 s         590 s
===================================  ============  ============

Every figure but the run times equals the trial's. The worst changed
path of the final revision is bit 11, whose net _01605_ runs 230 um to the
multiplexer at spare_y00_x08. The block's worst paths are release 1.1's,
which the change does not touch. The stage reads the block's setup 0.13
ns lower than sign-off does because it reads revision 0.1.4 of the kit's
cell Liberty and sign-off revision 0.1.3 (runs/drop_clear_trial.rst,
section 4).

The GDS layer check (scripts/check_gds_layers.py) compared each change's
GDS with the rebuilt release 1.1 GDS. The following table gives the area
of the exclusive-or of each layer that differs, in um2. No other layer
differs, TopVia1, TopMetal1 and every pin, text and base layer included.

===========  ========  ========
Layer        base      final
===========  ========  ========
Metal1       0.520     0.592
Via1         2.783     3.422
Metal2       197.843   277.614
Via2         9.964     10.843
Metal3       476.245   483.118
Via3         2.780     1.877
Metal4       287.296   213.172
Via4         0.975     0.758
Metal5       157.150   231.030
===========  ========  ========

Both revisions reported::

   masks to order again: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   GDS LAYER CHECK PASS

and the copy of each change's GDS with one GatPoly rectangle added
failed it::

   GDS LAYER CHECK FAIL: changes outside Metal1 to Metal5 and Via1 to Via4: GatPoly.drawing 5/0

4 Own checks
============

Every own check of ``make signoff-revision`` passed on both changes::

   base   utilization 51.0% of the netlist against 51%, 52.3% with the spares, 62.5% with placement buffers
   final  utilization 54.9% of the netlist against 55%, 56.2% with the spares, 67.0% with placement buffers
   SPARE CHECK PASS: .../build/ddc_channel_drop_clear/6_final.odb
   SPARE CHECK PASS: .../build/ddc_channel_final_drop_clear/6_final.odb
   RESET XCHECK PASS: control outputs known for 1200 clk cycles
   TABLE RESET CHECK PASS: none of 75 u_noise_ram inputs follows rst_n
   SCAN SHIFT PASS: 8 chains
   HANDOFF CHECK PASS
   MACRO MATCH PASS: 8 macros equal the base's

The spare check ran with the change file as CHECK_CHANGE, and its three
planted faults failed it. The four-state reset and noise-table reset
checks passed on the changed RTL's synthesized netlist and on each
change's final netlist, the scan shift check on all 8 chains of the
revision's chain list, and the views check against each change's DEF.
The final revision's macro match refused its planted fault (``MACRO
MATCH FAIL: 1 of 8 macros differ``). The clock tree report gave the
register skew of release 1.1, 0.872 ns (base) and 1.189 ns (final) at
slow.

5 Sign-off
==========

Sign-off gave::

   PASS  frozen       4 of 4 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  lvs          13 of 13 items passed, 558 s
   PASS  drc          3 of 3 items passed, 1413 s
   SIGNOFF PASS ddc_channel_drop_clear: 30 passed; not applicable: rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed, 203 s
   PASS  drc          3 of 3 items passed, 1497 s
   SIGNOFF PASS ddc_channel_final_drop_clear: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change to the base layers, pins, pin order or
outline against each revision's rebuilt release 1.1 database. It counts 72
(base) and 80 (final) nets rerouted, and 4 cells added in each, which are
the four tie-high cells that had no connection in release 1.1
(runs/drop_clear_trial.rst, section 5). The equivalence check proved
every output, register and macro input of each layout equal to the
synthesized netlist of the changed RTL. The bench ran its 12 runs on the
changed RTL of each revision. Mutants caught 28 of 30 in the base and 29
of 30 in the final revision. In the draw of all mutants the survivors are the two of
runs/mutant_rules.rst, u_correction.noise_enable held at 1 (caught in the
final revision) and a fit-bank clock gate's clock inverted. In the draw
of control mutants (19 of 20 caught in each revision) the survivor is
u_handshake.u_request_sync.q never reset, in the request synchronizer,
outside the clear's logic. The one mutant drawn in the clear's logic, the address match
stuck at 1 in u_handshake.drop_clear, was caught by the ``apb`` run in
both revisions. ``--record`` wrote both changes' figures to
runs/signoff.csv, which is committed with this record.

The following table gives sign-off's figures against release 1.1
(runs/release_sixth.rst).

==========================  ==========  ==========  ==========  ==========
figure                      base 1.1    base 1.2    final 1.1   final 1.2
==========================  ==========  ==========  ==========  ==========
cell area, um2              842,430     842,433     903,360     903,364
wire length, um             2,931,580   2,936,212   3,115,150   3,120,237
setup slack, slow           +0.190 ns   +0.190 ns   +0.226 ns   +0.226 ns
hold slack, fast            +0.043 ns   +0.043 ns   +0.053 ns   +0.053 ns
power on the workload       54.25 mW    54.25 mW    59.16 mW    59.17 mW
IR drop, worst rail         0.110%      0.110%      0.134%      0.134%
clock slew, typical         135 ps      135 ps      135 ps      135 ps
port skew, worst corner     0.180 ns    0.180 ns    0.162 ns    0.162 ns
clock skew, clk, slow       0.872 ns    0.873 ns    1.189 ns    1.189 ns
DRC markers                 0           0           0           0
==========================  ==========  ==========  ==========  ==========

The final revision's setup slack is +0.22572 ns against +0.22615 ns at
release 1.1, on another path of the correction's product stage
(u_correction.delta_weight[2] to share_gain[5]). The cell area grows by
the four tie-high cells.

After the run, ``signoff run signoff/NAME.toml -j 7 --release --out
build/signoff_release/NAME`` judged each change's results again under the
release bars, in which the record check compares the figures with
runs/signoff.csv. Both passed::

   SIGNOFF PASS ddc_channel_drop_clear: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ddc_channel_final_drop_clear: 31 passed; not applicable: rebuilt, levels, faults

6 Not run
=========

DRC ran without the density rules, since the chip adds the metal fill,
and the SRAM macros are black boxes in DRC and LVS. The static IR drop
assumes the chip's TopMetal2 straps every 100 um over the block's
TopMetal1. The presetn case of DR-41 (a pclk reset in the cycle of the
taken write) is given by the interface's section 7.2 and has no bench run
or gate-level simulation. Commit c77a2e9 (release 1.1) and commit ea79d32
(release 1.0) were not rebuilt in this session: this run rebuilt release
1.1's layers from commit 435c3e9's flow, with the figures of section 2.
The hold repairs behind the fit accumulator's clock gate remain, as in
every earlier build (runs/cts_gate_locality.rst).
