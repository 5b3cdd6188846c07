================================================
DROP_COUNT clear: trial on release 1.1's layouts
================================================

1 Run
=====

Before the release run, the change files of the plan's section 15 were
applied by the metal-only stage (``make CHANGE=drop_clear metal-eco``,
four threads) to copies of release 1.1's routed databases. The base's
came from a clean build of commit 8f73e51 and the final revision's from
one of commit 83bc506. Their flow files up to the finish stage are those
of release 1.1 (commit c77a2e9), and runs/release_sixth.rst shows that
both builds give release 1.1's figures. The results were taken to GDS and
their views and judged with the sign-off configurations
signoff/ddc_channel_drop_clear.toml and ddc_channel_final_drop_clear.toml.
The RTL of both changes was synthesized by the flow for the equivalence
check.

2 First mapping
===============

The first change files drove the clear to every gating spare from one
sg13g2_buf_8 at spare_y00_x09. The stage routed both changes without a
DRC marker or an antenna violation, and sign-off's equivalence, frozen,
antenna, parasitics and slack checks passed. Its electrical check failed
in both revisions, in both modes at every corner::

   FAIL  electrical   13 of 19 items passed, 232 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst spare_y00_x09_bigbuf0/X 12 (at most 8)

The clear reaches 12 gate inputs in the base and 11 in the final
revision, and the kit's fanout limit is 8. The stage itself checks no
fanout, so the limit was first seen at sign-off. The fix gives each row
of islands its own buffer. The decoded clear now drives spare_y00_x09's
sg13g2_buf_8 for the three southern islands (drop_clear_south) and
spare_y01_x09's sg13g2_buf_8 for the two northern ones (drop_clear_north),
at most 6 loads each.

3 Second mapping
================

The stage's report of the second mapping is summarised in the following
table. The wire lengths are the detailed router's, and the slack of the
touched nets is the stage's own timing at their loads, with setup at the
slow and hold at the worse corner.

===================================  ============  ============
Figure                               base          final
===================================  ============  ============
actions in the change file           125           127
nets touched and routed again        67            69
routed length of those nets, before  605 um        654 um
routed length of those nets, after   5,234 um      5,730 um
other nets the router changed        5             10
router DRC markers                   0             0
antenna violations                   0             0
worst setup on a touched net         +1.250 ns     +0.659 ns
worst hold on a touched net          +0.334 ns     +0.329 ns
block setup slack, slow              +0.060 ns     +0.063 ns
block hold slack, fast               +0.033 ns     +0.031 ns
detailed routing                     996 s         1,072 s
stage run time                       1,082 s       1,166 s
===================================  ============  ============

The worst changed path of the final revision is bit 11 (count_value[59]),
whose multiplexer at spare_y00_x08 lies 236 um from the flop. The plan
expected at least 0.6 ns on it. The other nets that the router changed
are neighbours that it moved by a few microns, 0.4 to 2.6 um each, such
as scan_en_tree_528_net (96.91 to 98.91 um). The block's worst paths are
release 1.1's, which the change does not touch.

The GDS layer check (scripts/check_gds_layers.py) compared each change's
GDS with release 1.1's and passed. Nine masks differ in both revisions,
every metal and via layer up to Metal5::

   Metal2.drawing          10/0        5711022        5711244      197.843  yes      yes
   Metal3.drawing          30/0        2303038        2303308      476.245  yes      yes
   masks to order again: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   GDS LAYER CHECK PASS

A copy of the change's GDS with one GatPoly rectangle added failed it::

   GDS LAYER CHECK FAIL: changes outside Metal1 to Metal5 and Via1 to Via4: GatPoly.drawing 5/0

4 Stage timing against sign-off
===============================

The metal-only stage reads setup +0.060 ns on the base, where sign-off
reads +0.190 ns on the same layout. Both find the same worst path, from
pair_x[6] to fb_offset[10]. The finish stage of release 1.1 reports the
same +0.060 ns. The path differs in three places::

                                 flow        sign-off
   launch clock at pair_x[6]     2.617 ns    2.588 ns
   data, clock pin to D          7.287 ns    7.216 ns
   capture clock at fb_offset    2.263 ns    2.292 ns

The parasitics and the constraints are not the cause. The flow's timing
with sign-off's own SPEF gives +0.060 ns, and so does reading the SPEF
again after the SDC, reading one corner alone, or switching to on-chip
variation analysis. The cause is the cell Liberty. The flow reads the
kit's sg13g2_stdcell_slow_1p08V_125C.lib from libs.ref, revision 0.1.4,
and sign-off reads the copy in the OpenROAD flow scripts' platform folder,
revision 0.1.3. The flow's timing of the same database with that copy
gives +0.190 ns. The flow's figure is the more pessimistic one on this
path, by 0.13 ns, so a change that the stage passes is not expected to
fail sign-off's slack check. Hold is also more pessimistic in the flow,
which read +0.033 ns at the fast corner where sign-off read +0.043 ns on
release 1.1's base.

5 Sign-off of the second mapping
================================

The whole ``signoff run`` of each change's configuration, at four jobs
beside the first part of the release run, passed every check but one::

   PASS  frozen       4 of 4 items passed, 356 s
   PASS  electrical   19 of 19 items passed, 213 s
   PASS  drc          3 of 3 items passed, 3546 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ddc_channel_drop_clear: run once with --record, and commit it
   SIGNOFF FAIL ddc_channel_drop_clear (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The final revision gave the same, with 30 checks passed. The record check
needs each configuration's row in runs/signoff.csv, which only a run with
``--record`` writes, and the release run does so. The own checks of
``make signoff-revision`` were run on the same databases: the floorplan
check, the spare check with the change file and its three planted faults,
the four-state and the noise-table reset checks on both netlists, the
clock tree report, the GDS layer check and its fault, and for the final
revision the macro match and its fault all passed. The scan shift check
first found no chain list in the change's folder, and passed on all 8
chains once given its revision's list (section 1 of
runs/release_seventh.rst gives the fix).

The following table gives sign-off's figures of the trial against release
1.1 (runs/release_sixth.rst).

==========================  ==========  ==========  ==========  ==========
figure                      base 1.1    base trial  final 1.1   final trial
==========================  ==========  ==========  ==========  ==========
setup slack, slow           +0.190 ns   +0.190 ns   +0.226 ns   +0.226 ns
hold slack, fast            +0.043 ns   +0.043 ns   +0.053 ns   +0.053 ns
power on the workload       54.25 mW    54.25 mW    59.16 mW    59.17 mW
IR drop, worst rail         0.110%      0.110%      0.134%      0.134%
clock slew, typical         135 ps      135 ps      135 ps      135 ps
port skew                   0.180 ns    0.180 ns    0.162 ns    0.162 ns
DRC markers                 0           0           0           0
nets rerouted (frozen)                  72                      80
==========================  ==========  ==========  ==========  ==========

The frozen check's figures count 4 cells as added in each revision. They
are the four tie-high cells that the change connects, which had no
connection at all in release 1.1 and are written as ``sg13g2_tiehi
spare_y00_x09_tiehigh0 ();`` in its netlist. Their master and place are
unchanged, as the base_layers item shows.

6 Not run
=========

The trial results are not released, and release 1.2 is judged on its own
clean run (runs/release_seventh.rst).
