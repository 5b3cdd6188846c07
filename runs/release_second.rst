=============================================
Second clean make signoff of both revisions
=============================================

1 Run
=====

A clean checkout of commit 790b4a2 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record``: both revisions side by side to
GDS and their views (8 threads each), then the project's own checks and
``signoff run -j 7`` on each, side by side. The final revision's own
checks stopped at its four-state reset check on the final netlist (section
3), so make stopped the final revision there and completed the base's
sign-off run alone. The final revision's remaining own checks and its
``signoff run -j 7 --record`` were then run by hand in the same checkout,
on the same databases, in the order that make runs them. The following
table gives the stage times from ``reports/*.time``. A CI run of ``make
test`` shared the machine during placement and routing.

=======================  ============  =============
stage                    base          final
=======================  ============  =============
synthesis                21 s          22 s
placement                204 s         244 s
clock tree               196 s         246 s
global route             427 s         595 s
detailed route           1,959 s       3,610 s
ECO round 1              616 s         949 s
ECO round 2              405 s         860 s
finish and GDS           160 s         161 s
views                    175 s         211 s
sign-off run             31 min        31 min
=======================  ============  =============

The base revision ran the same stage scripts as the signed-off build of
commit 9123dee with the final revision's settings switched off, and gave
the same figures at every stage (global route -0.075 ns setup, detailed
route -0.211 ns, 29 and 15 hold delay cells in the ECO rounds).

2 Results
=========

The base's sign-off run, started by make, and the final revision's,
started by hand, gave::

   SIGNOFF PASS ddc_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL ddc_channel_final (not signed off): 27 passed; failed: electrical;
        open: slack, clocks; not applicable: rebuilt, levels, faults, record

The make run itself ended with an error, from the final revision's own
check (section 3). The final revision's electrical check failed only on a
stale row of signoff/pending::

   fail pending/*: nothing fails under the pending row ddc_channel_final:electrical:*: remove the row

All its electrical items pass: the scan enable tree and the write bus
stages no longer break slew or capacitance. The row was removed. Slack
and clocks are open on their pending rows (section 4). In both runs DRC
was the longest check, at 29 and 31 minutes.

The following table sets the sign-off figures of both revisions side by
side.

========================  ==============  ==============
figure                    base            final
========================  ==============  ==============
setup slack, slow         +0.337 ns       -0.0076 ns
hold slack, fast          +0.046 ns       +0.046 ns
clock slew, typical       129 ps          431 ps
port skew, clk, slow      0.340 ns        0.265 ns
clk mean arrival, slow    2.455 ns        2.687 ns
power                     54.07 mW        58.78 mW
static IR drop            0.104%          0.136%
cell area                 821,638 um2     892,313 um2
logic cells               29,918          32,714
line and branch coverage  99.2%, 98.6%    99.2%, 98.7%
mutants killed            93.3%           96.7%
========================  ==============  ==============

The base's figures equal those of the signed-off builds of commits
97695a6 and 9123dee in every digit (runs/signoff.csv: its rows did not
change).

3 Own checks
============

Base: check_floorplan (51.0% utilization), reset_xcheck on the synthesized
and the final netlist, table_reset_check on both, scan_shift_check (8
chains) and check_handoff passed.

Final: check_floorplan (54.9% utilization), reset_xcheck and
table_reset_check on the synthesized netlist, table_reset_check on the
final netlist, scan_shift_check (8 chains), check_handoff, and
check_macro_match (8 macros equal the base's, and the planted fault
refused) passed. reset_xcheck on the final netlist failed::

   scan_out 0000100x ... 000x100x
   RESET XCHECK FAIL: control outputs unknown in 1200 of 1200 clk cycles

The scan chains are stitched by location, and each chain's last flop
drives its scan_out pin. In the final revision chain 0 ends on
u_registration.current_left[1], which holds pixel data, and chain 4 on
u_delay_line.unpack_word[57], which holds delay-ring data read from the
SRAM. With every data input unknown, as the check drives them, both stay
unknown in function mode. The base's chains end on registers that stay
known after reset (line_ram_wdata[0], u_clk_reset_sync.second_stage and
others), by the same stitching, not by rule. The check stays as it is;
the stitching is to end each chain on a flop that the four-state
simulation of the synthesized netlist shows known after reset (DR-27).

4 Final revision's misses
=========================

Setup. One endpoint misses by 7.6 ps at the slow corner::

   sum_t[0]$_DFF_PN0_/Q  138 fF  0.92 ns
   place14133/X (sg13g2_buf_8)  307 fF
   _53126_/Y (sg13g2_nor2b_2)  107 fF  0.70 ns
   _53137_/Y (sg13g2_a21oi_2)  197 fF  0.79 ns
   u_fit_solver.offset_sum[22]$_DFFE_PN0P_/D  -0.0076 slack (VIOLATED)

The fit solver is base logic; in the final revision its registers and the
registers feeding it stand further apart, and four wires on the path
carry 0.1 to 0.3 pF. After detailed routing the block missed by 1.100 ns
on the fit bank's neighbour read, which the first ECO round mended; the
fit solver's path was then the worst at -0.382 ns, and -0.214 ns after the
second round on the flow's extraction, which sign-off's reads 0.21 ns
better.

Clock slew. 18 clock pins of fit-bank entry registers see up to 431 ps at
typical, against 150 ps. The worst, u_fit_bank.entry[135], stands at
x = 1,803 um while the other registers of its gated tree stand between
1,194 and 1,445 um. The ECO's long clock wire repair put an sg13g2_buf_1
(max_length20938) in front of it, which drives 360 um of clock wire. The
base's ECO makes the same kind of repair on shorter wires and stays at
129 ps.

Both stand in signoff/pending. The electrical row of the first run was
removed: the scan enable tree's nets now keep their buffers and the write
bus stages stand beside their pins, and the check passes (sign-off failed
the row as stale until it was removed).

5 ECO trials on the routed database
===================================

Both ECO rounds and the finish step of the final revision were run again
in the same checkout, from its routed database (5_2_route.odb), with ECO
settings that apply to the final revision only; the base's settings are
unchanged. Sign-off ran only slack, clocks and electrical on each result
(``signoff run --only slack,clocks,electrical``).

Trial 1 barred sg13g2_buf_1 and sg13g2_buf_2 from the long clock wire
repair only, and raised the ECO's setup margin from 0.05 to 0.30 ns, since
the second round's repair had reached +0.065 ns on its own estimate on the
fit solver's path, which came out at -0.214 ns extracted. Clock slew then
passed at every corner (no pin over 150 ps), and the fit solver's
offset_sum paths improved from -0.214 to -0.134 ns on the flow's
extraction. Setup at sign-off was -0.315 ns on a new path, the fit
solver's clock gate enable, behind a fanout sg13g2_buf_1 (fanout20998)
that the repair had put on a net of 0.27 pF (1.05 ns)::

   fail setup/func/slow_1p08V_125C: -0.31502 ns, u_fit_solver.phase[7]$_DFF_PN0_/Q
        to u_fit_solver.u_clock_gate.u_cell/GATE; 1 of 16258 endpoints miss

Trial 2 bars the two smallest buffers from every repair of both ECO
rounds (flow setting eco_dont_use) and keeps the margin of 0.30 ns:
sign-off passed slack, clocks and electrical, with nothing left under
the final revision's pending rows::

   pass setup/func/slow_1p08V_125C: 0.10433 ns, u_fit_solver.product[0]$_DFF_PN0_/Q
        to u_fit_solver.offset_sum[22]$_DFFE_PN0P_/D
   pass hold/func/fast_1p32V_m40C: 0.046403 ns
   pass slew/func/typ_1p20V_25C: 134.96 ps (at most 150), u_fit_bank.entry[229]$_DFF_PN0_/CLK
   pass port_skew/func/slow_1p08V_125C/clk: 0.26863 ns (at most 0.5)

The flow's own extraction read -0.100 ns for the same path. Trial 2's
settings are those of the commit after this record's, and the stages
before the ECO rounds do not read them, so a clean run of that commit
rebuilds the same routed database and the same ECO rounds. The pending
rows for setup and clock slew were removed with it. Only slack, clocks
and electrical were run on trial 2's database; the rest of sign-off and
the own checks were not, and the four-state reset check still fails on
scan_out, which the ECO does not touch (DR-27).

6 Next steps
============

- Chain ends on flops known after reset (DR-27).
- A clean ``make signoff`` of both revisions with trial 2's ECO settings
  and the chain-end fix (about 2.5 hours).
