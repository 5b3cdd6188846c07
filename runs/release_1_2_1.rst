===================================================
Release 1.2.1: three port fixes at all layers
===================================================

1 Changes
=========

Release 1.2.1 fixes three defects at the ports in both revisions and at
every queue depth. The following table gives each defect, its cause and
the fix in the RTL.

=====================  ==========================================  ==========================================
Defect                 Cause                                       Fix
=====================  ==========================================  ==========================================
pixels of an           a fit-bank entry stayed valid until rst_n,  the abandon of a band clears the valid bit
abandoned band         and its 8-bit tag matched the band number   of every entry that holds its tag
corrected with a fit   256 bands later, since an abandoned band    (ddc_fit_bank); the final revision's
256 bands old          writes no fit                               neighbour reads share the entries
STATUS read as 0x002   the input stage registered its error,       the error, start and ignored-start pulses
at a framing error     start and ignored-start pulses, so the      leave the input stage unregistered, so
                       handshake counted them one edge after       FRAMING_ERROR, FRAMING_ERRORS,
                       SWATH_ACTIVE fell                           IGNORED_STARTS and SWATH_COUNT change with
                                                                   SWATH_ACTIVE and BUSY
APB read or refused    rst_n cleared the reply while the pclk      the reply has no reset and loads only as
write completing with  side could still complete on its            acknowledge rises
PSLVERR 0 and data 0   synchronized acknowledge
=====================  ==========================================  ==========================================

The bench holds each defect in one run, since it takes at most 12 runs.
The boundaries run ends with swaths in which every even band from 2 to
254 is abandoned behind a complete odd band, and then requires that band
256 gives no event and that its swath's record has ABANDONED = 1. The framing run reads STATUS,
FRAMING_ERRORS and SWATH_COUNT at the edges around 24 framing errors, at
a swath start, at the end of the clear and at the abandon record, with
the model's value at each edge. The resets run cuts 121 STATUS reads, 121
NOISE_TABLE reads and 121 refused NOISE_TABLE writes with rst_n falling 0
to 10 pclk cycles after the setup phase in steps of 1/12 cycle. A cut read
must end with PSLVERR and data 0 or with the value before the reset, and a
refused write with PSLVERR. The model numbered bands in 8 bits, as the RTL
did, and now numbers them without the wrap.

On the RTL before the fixes (commit d6ced72) the three runs fail in both
revisions and the other nine pass. The first failures are::

   BENCH FAIL boundaries edge 739666: word 2315: expected 9fc03c0000000200 last 1 at edge 741658, seen 5fc02003a907c000 last 0
   BENCH FAIL framing edge 64439: APB read 040: 00000002, expected 00000102 under mask ffffffff
   BENCH FAIL resets edge 124763: APB read 040: PSLVERR 0 with 00000000, expected PSLVERR 1 with 0 or PSLVERR 0 with 00000001
   BENCH FAIL resets edge 125971: APB write 674: PSLVERR 0, expected 1

The seen boundaries word is an event of swath 127, line 8, x = 0, where
the record was due. With the fixes all 12 runs pass in both revisions,
and the mutants check passes with the survivors of ``runs/mutant_rules.rst``
and the request synchronizer's missing reset. The boundaries run now takes
741,778 edges (6 s) and the resets run 282,534 edges (3 s).

The RTL also carries, built in since release 1.2, the DROP_COUNT clear
and the fix of review finding DR-41. Synthesis of the final revision
gives 35,227 cells against 31,366 before (the base 28,740 against
28,203), nearly all of the difference ABC buffers: its
logic area crossed the cell Liberty's wire load boundary at 190,512 um2,
so ABC buffered for the next wire load model. The floorplan stage removes
ABC's buffers, so the layout does not keep them.

2 Trial of the fixed RTL
========================

The flow of release 1.2's layers (commit 57399b0) built commit 70708f0,
which has the fixed RTL but not yet the new bench cases, with ``make
signoff`` from an empty build folder in a second checkout. Both
revisions reached GDS and their views in 61 minutes, while the mutants
check of the new RTL ran beside them. Both passed every own check. The
base passed every sign-off check but the record, and the final revision
failed electrical on one gate output::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _50770_/Y 300.1 fF (at most 300)

The flow's own report of the final database showed no pin over its
limit. Sign-off's slow corner reads wire capacitance as 1.12 times the
nominal of the extraction rules, which the flow's extraction reads, and
the ECO rounds repaired capacitance to a 10% margin. Release 1.2's base,
timed on the reference Liberty, failed the same way at u_noise_ram
A_DOUT[7] (64.19 fF against 64). Commit 6f30282 repairs to a 15% margin.
The record check failed on both revisions because the trial did not
write the figures (wire length and excepted endpoints differ from release
1.2's).

=====================  ============  ============
figure                 base          final
=====================  ============  ============
setup slack, slow      +0.166 ns     +0.252 ns
hold slack, fast       +0.020 ns     +0.022 ns
power, workload        54.32 mW      59.96 mW
wire length            2.792 m       3.023 m
cell area              839,190 um2   905,670 um2
=====================  ============  ============

The following table gives the trial's stage times, in seconds, at 8
threads a revision. The base's global route shared the machine with the
mutants check.

==================  ======  ======
stage               base    final
==================  ======  ======
synthesis           16      17
placement           143     184
clock tree          164     197
global route        1,002   328
detailed route      1,366   1,596
ECO round 1         506     589
ECO round 2         250     294
finish and GDS      69      71
==================  ======  ======

3 Release run of 6f30282
========================

A new clone of commit 6f30282 ran ``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder, from 17:57 to 19:44, 107 minutes, with a
nice-level ``make test`` of the same tree beside it. It built release
1.2's floorplans, both revisions to GDS and views, ran every own check
and the whole ``signoff run`` of each. The base gave SIGNOFF PASS, 31
checks passed. The final revision failed electrical on the same pin as
the trial, since the wider margin did not change that net::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _50770_/Y 300.1 fF (at most 300)

make therefore ended with an error, and the figures that ``--record``
wrote were not kept. Release 1.2.1 is not signed off. The following
table gives the sign-off figures.

============================  ==================  ==================
figure                        base                final
============================  ==================  ==================
verdict                       SIGNOFF PASS        FAIL, electrical
setup slack, slow             +0.166 ns           +0.252 ns
hold slack, fast              +0.020 ns           +0.022 ns
power, workload               54.32 mW            59.96 mW
cells, buffers and ties       30,163              32,934
aside
clock slew, typical           99 ps               147 ps
port skew, clk, slow          0.229 ns            0.260 ns
static IR drop, VSS / VDD     0.132% / 0.090%     0.112% / 0.113%
cell area                     839,193 um2         905,665 um2
wire length                   2.792 m             3.023 m
============================  ==================  ==================

Every own check passed on both revisions. The floorplan check gave
51.1% (52.5% with the spares) for the base and 55.0% (56.3%) for the
final revision. The spare check found 858 spares in 78 islands, with the
nearest island a mean 67 um from 42,053 and 45,649 logic cells. The
four-state reset and noise-table reset checks passed on the synthesized
and the final netlists, the scan shift check on 8 chains, the presetn
sweep on 5,824 cut writes, the hand-off checks, and the macro match of
the final revision against the base with its planted fault. The clock
tree report gives a register skew of 0.699 ns (base) and 1.113 ns
(final) at slow.

The following table gives the stage times, in seconds, at 8 threads a
revision.

==================  ======  ======
stage               base    final
==================  ======  ======
synthesis           20      21
placement           140     182
clock tree          166     195
global route        1,105   341
detailed route      1,673   1,883
ECO round 1         556     663
ECO round 2         298     342
finish and GDS      77      79
==================  ======  ======

4 The capacitance miss
======================

The flow reads the net of _50770_ (an sg13g2_inv_1 with three loads, one
beside it and two about 880 um away along the rows and columns) with
289.3 fF of wire and 297.5 to 300.1 fF in all, and its limit check counted the lower figure, so the pin
was never a violator there. The ECO rounds' ``repair_design`` found 38
capacitance violations at the 15% margin on the final database and
changed no cell, since it leaves nets with extracted wires as they are.
Only the rounds' own sizing of violators' drivers changes such nets.

Commit 3316540 sizes up, in each ECO round, every standard-cell driver
whose extracted load at slow comes within the capacitance margin of its
Liberty limit. The final revision's ECO rounds were run again with it on
the run's routed database. The first round sized up 44 drivers, the
second 8, and the flow's report then read setup +0.302 ns and hold
+0.034 ns at fast. Sign-off's electrical, slack and clocks checks of the
result passed _50770_/Y and every slack item, and failed one macro
output::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_noise_ram.u_macro/A_DOUT[6] 64.61 fF (at most 64)

The rule then read only standard-cell limits, so a macro output near its
64 fF limit was left, where the rounds moved its load register beside the
pin only when the flow saw a violation. Commit 5d2237f puts macro outputs in
the same rule: a macro output within the margin gets its load registers
beside the pin. The final revision's ECO rounds were run a third time on
the run's routed database. The first round sized up 44 drivers and moved
17 registers beside their macro pins, noise_rdata[6] among them. The
second round sized up 13 drivers and moved 5 registers, and the
flow's report then read setup +0.308 ns and hold +0.032 ns at fast.
Sign-off's electrical, slack and clocks checks of the result passed, 19,
36 and 16 items, with setup +0.308 ns and hold +0.032 ns. Its other
checks were not run on it.

The base's first ECO round was also run again with the first form of the
rule by mistake and was not judged. No clean run of the rule has been
made, and the base has not been taken through it.

5 Release run of 6340362
========================

A new clone of commit 6340362 ran ``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder, alone on the machine, from 21:52 to 23:50,
118 minutes. Both revisions reached GDS and views, and every own check
passed on both. The final revision passed every sign-off check but the
pending row of section 4, since nothing failed under it any more::

   fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ddc_channel_final:electrical:capacitance/*/slow_1p08V_125C: remove the row

The base failed slack at the slow corner in functional mode::

   fail setup/func/slow_1p08V_125C: -0.19889 ns (at least 0), u_pixel_input.hold_count[0]$_DFFE_PN0P_/Q to fit_class_threshold[91]$_DFFE_PN0P_/D; 3 of 15225 endpoints miss, by 0.2961 ns in all

The flow's own report of the final database read the same -0.199 ns.
make ended with an error, and the figures that ``--record`` wrote were
not kept. The following table gives the sign-off figures.

============================  ==================  ==================
figure                        base                final
============================  ==================  ==================
verdict                       FAIL, slack         FAIL, pending row
setup slack, slow, func       -0.199 ns           +0.308 ns
hold slack, fast              +0.015 ns           +0.032 ns
power, workload               54.33 mW            60.02 mW
cells, buffers and ties       30,163              32,934
aside
register skew, slow           0.700 ns            1.280 ns
clock slew, typical           99 ps               147 ps
port skew, clk, slow          0.230 ns            0.259 ns
static IR drop                0.132%              0.117%
cell area                     839,209 um2         906,168 um2
wire length                   2.795 m             3.040 m
============================  ==================  ==================

The failing path runs from the input stage's hold counter after a
framing error, through the start and band-close logic, to the enable of
the fit copies of the class thresholds (fit_class_threshold), which
leaves an sg13g2_nand3_1 for a tree of placement buffers. Before the second ECO
round the flow read it at +0.194 ns on the extracted wires. The net of
placement buffer place11349 had 7 logic loads and 3 antenna diodes that
the router's antenna repair had put on it, and 11 nets of the routed base
passed the fanout limit of 8 only through such diodes (one of them 5
loads and 9 diodes). The ECO rounds' ``repair_design`` counts a diode as
a load, so the first round split each of those nets behind a fanout
buffer: place11349 then drove fanout19398, with 7 loads and 2 diodes.
The second round split that net again behind fanout19458, whose wire of
0.30 pF took 0.52 ns at the slow corner, and repaired setup on its own
estimate, which read the path at +0.107 ns. Routed and extracted, the
path came out at -0.199 ns. Sign-off does not count diodes as fanout.

The second round was run again on the run's database of the first round
with the final revision's setup margin of 0.30 ns for the base. Its
repair read the path at +0.225 ns, and the extracted result gave
-0.084 ns, with fanout19458 in place. Commit 1361c95 holds every net that
passes the fanout limit only through antenna diodes from the rounds'
``repair_design``, and repairs setup to 0.30 ns in both revisions. Both
ECO rounds were run with it on the run's routed base, with the flow's
extraction after each. Each round held 11 nets, the first round's
``repair_design`` inserted one buffer instead of 15, and the second
round's none instead of 3. The flow's timing of the result read setup
+0.378 ns at slow and hold +0.029 ns at fast; sign-off did not judge it.
The flow's own limit report still lists the held nets as over the fanout
limit, since it counts the diodes.

The following table gives the stage times, in seconds, at 8 threads a
revision.

==================  ======  ======
stage               base    final
==================  ======  ======
synthesis           19      20
placement           163     212
clock tree          203     237
global route        1,181   388
detailed route      1,647   1,877
ECO round 1         608     1,350
ECO round 2         552     627
finish and GDS      75      77
==================  ======  ======

6 Release run of 1361c95
========================

A new clone of commit 1361c95 ran ``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder, from 23:51 to 01:44, 113 minutes, with a
niced trial of the second ECO round beside it for its first half hour.
Both revisions reached GDS and views, and every own check passed on
both: floorplan (51.1% and 55.0%), spares, four-state reset and
noise-table reset on both netlists, scan shift on 8 chains, the presetn
sweep, the hand-off checks and the final revision's macro match, each
with its planted fault. The base gave SIGNOFF PASS, 31 checks passed,
with setup +0.378 ns at slow, as the trial of section 5 read. The final
revision failed one check::

   fail slew/func/typ_1p20V_25C: 358.72 ps (at most 150), delay_ram0_rdata[53]$_DFF_P_/CLK; 1 of 7922 pins over

make ended with an error, and the figures that ``--record`` wrote were
not kept. Release 1.2.1 is not signed off. The following table gives the
sign-off figures.

============================  ==================  ==================
figure                        base                final
============================  ==================  ==================
verdict                       SIGNOFF PASS        FAIL, clocks
setup slack, slow             +0.378 ns           +0.400 ns
hold slack, fast              +0.029 ns           +0.032 ns
power, workload               54.31 mW            60.04 mW
cells, buffers and ties       30,163              32,934
aside
register skew, slow           0.683 ns            1.187 ns
clock slew, typical           99 ps               359 ps
port skew, clk, slow          0.222 ns            0.256 ns
static IR drop                0.132%              0.119%
cell area                     838,848 um2         906,316 um2
wire length                   2.789 m             3.037 m
============================  ==================  ==================

Each ECO round held 11 nets of the base and 5 of the final revision from
``repair_design``. The failing clock pin is the capture register of
u_delay_ram0's output A_DOUT[53], which the first ECO round moved beside
the pin, 382 um from the sg13g2_buf_16 that drives its leaf net of five
registers. Sign-off's extraction gives that net 0.360 pF, against
0.098 pF in the run of 6340362, where the same register stood at the
same place on the same leaf, there with an antenna diode beside it. Why
the router took the longer way this time was not traced. The ECO rounds
build no clock buffer after the registers are moved, and the first
round's clock wire repair comes before the moves. Seven registers moved
in the run stand more than 250 um from their clock drivers, up to
527 um.

Commit bcd1207 moves a macro output's load register beside the pin only
where it stays within 250 um (half the longest clock wire without a
buffer) of its clock driver, and puts an sg13g2_buf_4 beside the pin for
the loads beyond that, so that no clock wire grows by more.

The following table gives the stage times, in seconds, at 8 threads a
revision.

==================  ======  ======
stage               base    final
==================  ======  ======
synthesis           19      21
placement           166     209
clock tree          188     223
global route        1,095   387
detailed route      1,515   1,737
ECO round 1         622     1,342
ECO round 2         308     600
finish and GDS      72      86
==================  ======  ======

7 Trial of bcd1207 on the final revision
========================================

Both ECO rounds of commit bcd1207 and the finish stage were run on the
final revision's routed database of the run of 1361c95, 01:44 to 02:11,
and sign-off's clocks, electrical and slack checks were run on the result
with an output folder of their own. The first round moved 9 capture
registers beside their macro pins and put an sg13g2_buf_4 beside 8 macro
outputs (6 of the noise model, u_delay_ram0's A_DOUT[53] and
u_delay_ram1's A_DOUT[11]) for 8 loads
beyond 250 um of their clock drivers. The second round moved 2 registers
and buffered none. The three checks passed, 16, 19 and 36 items, with
setup +0.299 ns at slow, hold +0.025 ns at fast, clock slew 147 ps at
typical (u_apb_regs.ctrl_enable, as in the earlier runs) and register
skew 1.165 ns. The other checks were not run on it. The base was not
taken through the new rounds, and in the run of 1361c95 its first round
moved noise-model capture registers that the reach may now buffer
instead. No clean run of bcd1207 has been made.

8 Release run of 0563d3c
========================

A new clone of commit 0563d3c (the flow of bcd1207) ran ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder, from 03:30 to
04:54. Both revisions reached GDS and views with the flow's figures of
section 7 for the final revision (setup +0.299 ns at slow, hold
+0.025 ns at fast) and setup +0.403 ns, hold +0.023 ns for the base. The
floorplan and spare checks passed, and the four-state reset check passed
on both synthesized netlists. It then stopped each revision on its routed
netlist, before ``signoff run``::

   /work/release121d/build/ddc_channel/6_final.v:42094: syntax error

The first ECO round had named each macro output's new buffer and net
after the stage (``5_3_eco_u_noise_ram_u_macro_A_DOUT_3__buffer...``),
and ``write_verilog`` does not escape a name that begins with a digit, so
the netlist does not read. The first round buffered 5 noise-model
outputs in the base and 8 macro outputs in the final revision, and no
other name in either netlist begins with a digit. The trial of section 7
was judged from its database, so it did not meet the netlist.

Commit 617602d names those buffers and nets from ``macro_out_``. On this
run's databases the ten and sixteen names were given the same prefix in
the database and the netlist written again, and the base's remaining own
checks (four-state reset and noise-table reset of the routed netlist,
scan shift on 8 chains) and its whole ``signoff run`` were run, niced,
beside the run of section 9. Every check passed but record, which
without ``--record`` compares with the figures of the earlier release.
The final revision's trial was stopped at 06:28, when the run of
section 9 had reached its own checks.

9 Release run of 617602d
========================

A new clone of commit 617602d ran ``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder, from 04:55 to 07:00, 125 minutes, with the
niced trial of section 8 beside it until 06:28. Both revisions gave
SIGNOFF PASS: the base with 31 checks passed, the final revision with 30
(faults does not apply to it), and record not applicable since the run
records. The frozen check found release 1.2's pins, pin order and
outline in both. Every own check passed on both revisions: floorplan
(51.1% and 55.0% of the netlist against 51% and 55%), spares, four-state
reset of both netlists (1,200 clk cycles), noise-table reset of both
netlists, scan shift on 8 chains, the presetn sweep (5,824 cut writes),
the hand-off checks and the final revision's macro match, each with its
planted fault failing. ``runs/signoff.csv`` holds the run's recorded
figures. This run is release 1.2.1.

============================  ==================  ==================
figure                        base                final
============================  ==================  ==================
verdict                       SIGNOFF PASS        SIGNOFF PASS
setup slack, slow             +0.403 ns           +0.299 ns
hold slack, fast              +0.023 ns           +0.025 ns
setup slack, shift, slow      +3.578 ns           +2.836 ns
power, workload               54.29 mW            59.97 mW
cells, buffers and ties       30,163              32,934
aside
register skew, slow           0.683 ns            1.165 ns
clock slew, typical           99 ps               147 ps
port skew, clk, slow          0.222 ns            0.257 ns
static IR drop                0.132%              0.113%
cell area                     839,020 um2         906,064 um2
wire length                   2.784 m             3.026 m
mutants killed                93.3%               96.7%
============================  ==================  ==================

The first ECO round moved 1 capture register of the base beside its
macro pin and buffered 5 noise-model outputs whose loads lie beyond
250 um of their clock drivers; in the final revision it moved 9 and
buffered 8. The second round moved 2 in each and buffered none. Each
round held 11 nets of the base and 5 of the final revision, which pass
the fanout limit only through antenna diodes, from ``repair_design``.
The final revision's clock slew is 147 ps at u_apb_regs.ctrl_enable, as
in every earlier run.

The hand-off views were read back: the base's functional SDC with the
slow corner alone gives setup +0.403 ns and hold +0.134 ns, as the flow's
final report. The following table gives the stage times, in seconds, at
8 threads a revision.

==================  ======  ======
stage               base    final
==================  ======  ======
synthesis           18      19
placement           154     194
clock tree          195     245
global route        1,154   366
detailed route      1,866   1,999
ECO round 1         712     1,588
ECO round 2         378     693
finish and GDS      83      86
==================  ======  ======
