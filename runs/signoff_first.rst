=========================================
First sign-off runs on the frozen outline
=========================================

1 Run
=====

The RTL at commit 3444644 (the freeze with the two changes of the plan's
section 13) was taken to GDS at 8 threads on the outline of the plan's
section 9.1, and the whole ``signoff run signoff/ddc_channel.toml`` was run
on the result. make built the stages up to detailed routing. The ECO,
finish and GDS stages were run with the commands of their make recipes,
because make then rebuilt every earlier stage whenever a stage's output
was missing (fixed at commit b6d5e15). Timing below is func
mode, from the flow's own extraction, with 5% derates, 250 ps setup and
50 ps hold uncertainty. The stage times are from ``reports/*.time``.

===========================  =========  ===========  ===========  =========
stage                        run time   setup WNS    hold WNS     markers
                                        slow (ns)    fast (ns)
===========================  =========  ===========  ===========  =========
clock tree                   249 s      +0.401       +0.049
global route, unrepaired                -0.064       -0.121       0 overflow
global route, repaired       345 s      -0.075       +0.063       0 overflow
detailed route, extracted    1,802 s    -0.211       -0.057       0
ECO round 1                  782 s      +0.007       -0.006       0
ECO round 2, final           467 s      +0.082       +0.032       0
===========================  =========  ===========  ===========  =========

Each ECO row gives the timing extracted after that round, and its run time
leaves out the 17 s of extraction. The rounds are those of the last
database (section 5); the first two sign-off runs judged earlier versions
of the ECO stage.

Global routing used Metal2 44.8%, Metal3 54.3%, Metal4 12.4% and Metal5
21.5% of their capacity. The detailed route needed five passes and two
antenna rounds::

   [INFO DRT-0199]   Number of violations = 18520.
   [INFO DRT-0199]   Number of violations = 6994.
   [INFO DRT-0199]   Number of violations = 5663.
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 30 net violations.
   ...
   [INFO ANT-0002] Found 0 net violations.

The final layout has 2.87 m of wire and 317,626 vias.

2 First sign-off run
====================

The first run judged the database of one ECO round, which repaired with
the resizer alone. It failed three checks. The following table sorts its
results by class, with the command's own lines.

==============================  ========  ====================================================
class                           result    lines
==============================  ========  ====================================================
setup                           pass      setup/func/slow: 0.29225 ns, u_correction.end_pipe[9]
                                          to u_event_queue.g_entry[0] clock gate
hold                            pass      hold/func/fast and slow, worst 0.049 ns
slew and capacitance            fail      slew/func/slow: 16 pins over; worst
                                          u_fit_accumulate.u_clock_gate.u_cell_strip_0_0/SCE
                                          2.608 ns (at most 2.507); capacitance/func/slow:
                                          8 pins over; worst delay_ram1_rdata[28] Q 401.1 fF
                                          (at most 300)
clock slew                      fail      slew/func/typ: 245.07 ps (at most 150),
                                          fit_write_window[2] CLK; 6 of 7342 pins over
antenna                         pass      check_antennas, 0 violations
DRC rule                        pass      3 of 3 items, 1,694 s, density not checked
LVS                             pass      13 of 13 items, macros as black boxes
IR                              error     drop/VSS: openroad exited with -15
coverage                        pass      3 of 3 items
mutants                         pass      2 of 2 items, survivors 10 and 13 (below)
==============================  ========  ====================================================

The VSS analysis was stopped by a signal while another job shared the
machine. Run alone with ``--only ir`` on the same database, both rails
passed with a worst drop of 1.245 mV (0.10%) at the assumed feed points.
Power on the workload was 53.85 mW at the typical corner.

3 Diagnosis
===========

The capacitance and slew misses lie on nets that detailed routing made
longer than global routing had estimated. The ECO repaired them with the
resizer, which estimates wires of its own and reported none of the
extracted ones (``EST-0027 no estimated parasitics``). The largest was the
capture register of a delay-RAM output, whose Q also feeds the scan input
of a histogram-channel register 480 um to the north. The scan-enable
branches into the fit accumulator were driven by single-strength repair
buffers.

The clock miss is one leaf net of the fit accumulator's gated clock, whose
eight sinks were spread over 1,400 um of the histogram channel::

   clk net clknet_4_9_0_u_fit_accumulate.held_clk fanout 6
   driver clkbuf_4_9_0_u_fit_accumulate.held_clk sg13g2_buf_8 at 1340160 922320
     fit_write_window[2]$_DFF_PN0_ at 387840 929880
     sum_t[2]$_DFF_PN0_ at 1769760 929880

4 Fix
=====

Each ECO round now buffers clock wires longer than 500 um, and gives every
driver of a net over its limit in the extracted report the next size of
its cell. A second round on a fresh extraction repairs the nets that the
first round added.

5 Second sign-off run
=====================

The second run judged the database of two such rounds. Every check passed
except one item::

   FAIL  electrical   17 of 19 items passed, 107 s
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
     u_noise_ram.u_macro/A_DOUT[3] 65.62 fF (at most 64)

Setup slack was 0.331 ns and hold slack 0.011 ns, both at their corners in
func mode. The capture register of that output stood 233 um west of its
pin, pulled by its fan-out, although the plan puts every capture register
at its macro pin. A macro output cannot be sized, so the ECO round now
moves the capture register of an output over its limit beside the pin.

With that move, the timing checks alone (``--only slack,electrical,clocks``)
passed electrical and clocks but found hold misses at the fast corner::

   fail hold/func/fast_1p32V_m40C: -0.018682 ns (at least 0),
     u_fit_accumulate.word_rr_3[9]$_DFF_PN0_/Q to
     u_fit_accumulate.word_rr_3[8]$_DFF_PN0_/SCD; 8 of 15224 endpoints miss

All eight lie behind the buffers that the first round had added to the fit
accumulator's gated clock. The resizer's hold repair in the second round
had reported no violation on them (``RSZ-0033 No hold violations found``),
while the flow's report from the same extraction showed -0.005 ns. Each
round now ends its repair by putting a delay cell in front of every
endpoint that the extracted timing still shows under the hold margin, if
its setup slack is at least 1 ns.

A third run on that database stopped at the final netlist in every check
that reads it::

   ERROR rtl          0 of 1 items passed, 12 s
     error run: yosys exited with 1: layout/final.v:41841: ERROR: syntax
     error, unexpected TOK_CONSTVAL

The delay cells were named after the stage (5_3_eco_hold_0), and a
Verilog name cannot start with a digit. They are now named hold_5_3_eco_0
and so on, and the scan shift check, which failed on the same netlist,
reads it again.

6 Fourth sign-off run
=====================

The fourth run judged the database that ``make gds`` builds at commit
97695a6, whose ECO rounds mended 29 and 15 hold endpoints and moved one
capture register. It passed::

   PASS  slack        36 of 36 items passed, 109 s
   PASS  electrical   19 of 19 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 232 s
   PASS  drc          3 of 3 items passed, 1691 s
   SIGNOFF PASS ddc_channel: 30 passed; not applicable: frozen, rebuilt,
   levels, record

The following table gives its figures against the first run's.

==============================  =================  =================
figure                          first run          fourth run
==============================  =================  =================
setup slack, func, slow         +0.292 ns          +0.337 ns
hold slack, fast                +0.049 ns          +0.046 ns
slew and capacitance misses     24 pins            0
clock slew misses, typical      6 pins             0
IR drop VSS / VDD               stopped / 0.10%    0.104% / 0.094%
power, workload, typical        53.85 mW           54.07 mW
standard-cell area              820,722 um2        821,638 um2
==============================  =================  =================

The project's own checks passed on the same database: check_floorplan
(51.0% utilization, pins, rows, halos, chains), the scan shift of all eight
chains and the four-state reset simulation. Its figures are recorded in
runs/signoff.csv.
7 Mutant survivors
==================

Every run left the same two of 30 mutants alive. Survivor 10 holds
u_correction.noise_enable at 1, so the noise-table macro reads the
address of its last access in every idle cycle. The captured word is then
the same one, and no output can differ, so no test can catch it.
Survivor 13 inverts the clock of a fit-bank entry's clock gate. An entry
is never read in the cycle it is written, so the half-cycle shift is not
seen at the ports either. Neither is answered by a test.

8 Not checked
=============

DRC ran without the density rules, which belong to the chip's fill. The
macros were taken as black boxes by DRC and LVS. The IR drop rests on the
TopMetal2 strap pitch assumed in the integration notes. Power activity
comes from a simulation without cell delays, so glitch power is left out.
