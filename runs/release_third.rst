=======================================================
Clean make signoff runs with the scan_out gates (DR-27)
=======================================================

1 Change
========

The clean run of commit 790b4a2 (release_second.rst) failed the final
revision's four-state reset check on scan_out, since two of its chains end
on data registers. Commit 696f3d1 puts an AND gate with scan_en on each of
the final revision's scan_out ports (flow setting scan_out_gate), so that
they hold 0 in function mode as the RTL's tie cells did. The base keeps a
buffer on each port and is rebuilt unchanged. Before the run, on a placed
final database of that commit, scan shift, the four-state reset check of
its netlist, and sign-off's structure and equivalence checks passed; the
floorplan check and sign-off's electrical check were not run there.

2 Clean run of commit 696f3d1
=============================

A clean checkout of commit 696f3d1 with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record``, both revisions side by side to GDS and
their views at 8 threads each. The final revision's stage times were:
placement 200 s, clock tree 281 s, global route 479 s, detailed route
2,622 s, ECO rounds 1,297 s and 430 s, finish and GDS 131 s.

The base gave SIGNOFF PASS with the figures of the signed-off builds of
commits 97695a6, 9123dee and 790b4a2 in every digit (setup +0.337 ns, hold
+0.046 ns, clock slew 129 ps, port skew 0.340 ns, power 54.07 mW).

The final revision stopped at its first own check: the floorplan check
traces each chain from scan_in to scan_out through buffers and delay
cells only, and stopped at the new gates::

   chain 0 forks or stops after 1087 flops
   ...
   FAIL  eight chains from scan_in to scan_out, chain 7 on pclk: 1087 1087 1088 1087 1088 1087 1088 225

Commit 627a692 lets the trace pass an sg13g2_and2 gate whose other input
comes from the scan enable port. The corrected check passed both
revisions' final databases of this run, and failed a copy of the final
database in which scan_out3_gate took its chain's own data on its second
input instead of scan_en::

   chain 3 forks or stops after 1087 flops
   FAIL  eight chains from scan_in to scan_out, chain 7 on pclk: 1087 1087 1088 1087 1088 1087 1088 225

``make signoff-final SIGNOFF_FLAGS=--record`` was then run in the same
checkout at commit 627a692. No stage input had changed, so it rebuilt
nothing and ran the final revision's own checks and sign-off run on the
databases above. The own checks passed: floorplan (54.9% utilization),
four-state reset on the synthesized and, now, the final netlist, noise
table reset on both, scan shift through 8 chains, hand-off views against
the DEF, and the macro match, which also refused its planted fault.
Sign-off gave::

   SIGNOFF FAIL ddc_channel_final (not signed off): 29 passed; failed: electrical;
        not applicable: rebuilt, levels, faults, record
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

Every digital port must have a buffer or pad, and the AND gates drove the
scan_out ports themselves. Slack, clocks and every other check passed:
setup +0.267 ns (u_fit_solver.product[0] to offset_sum[22]), hold
+0.056 ns, clock slew 132 ps at typical, port skew 0.178 ns on clk,
power 58.56 mW, IR drop 0.129%, 32,714 logic cells. Commit 397d973 puts a
buffer between each gate and its port. On a placed final database of that
commit the floorplan check, scan shift, the four-state reset check of its
netlist, structure and equivalence pass, and every scan_out port is driven
by scan_outN_buffer (sg13g2_buf_2) behind scan_outN_gate (sg13g2_and2_2).

3 Clean run of commit 397d973
=============================

A clean checkout of commit 397d973 ran ``make signoff
SIGNOFF_FLAGS=--record`` in the same way. The final revision's stage
times were: placement 280 s, clock tree 300 s, global route 530 s,
detailed route 2,899 s, ECO rounds 805 s and 408 s, finish and GDS 133 s.
The flow's own figures for the final revision were setup +0.017 ns at
global route, -0.866 ns after detailed routing, -0.117 ns before the
second ECO round and -0.051 ns on the final extraction, with hold
+0.031 ns at the fast corner.

Every own check passed on both revisions: floorplan (the trace now passes
the gates), four-state reset on both netlists, noise table reset on both,
scan shift through 8 chains, the views against the DEF, and the macro
match with its planted fault. In the two sign-off runs, every check that
had ended by then passed on both revisions but one, the final revision's
electrical check::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst place13206/A 2.539 ns (at most 2.507),
        _64180_/Y 2.532 ns (at most 2.507)
   fail slew/shift/slow_1p08V_125C: 2 pins over; (the same pins)

_64180_, an sg13g2_nor3_2 of the fit solver at x = 1,774 um, drives
u_fit_solver.mul_a[12] over 777 um of wire to its only load, the
placement buffer place13206 at x = 997 um. The flow's own limits report
showed the same two pins before the second ECO round, whose upsizing step
gives an over-limit driver the next size of its family, and the NOR3 has
none larger than _2. Commit 199ec2a makes the final revision's ECO rounds
put an sg13g2_buf_8 beside the output of such a gate, taking every load
of its net (flow setting eco_output_buffer; the base is unchanged). Run
on this checkout's first-round database, the second round buffered
_64180_ and finished without error.

The run was then stopped while DRC, and in the base the goals, faults and
record checks, were still running: ``make signoff`` at commit 199ec2a had
been started in the same checkout and began to rebuild the ECO rounds
under it. Their results from before that point are given above; DRC of
this run was not judged.

4 Run of commit 199ec2a from the routed databases
=================================================

In the checkout of section 3, ``make signoff SIGNOFF_FLAGS=--record`` at
commit 199ec2a restarted each revision from its ECO rounds, the first
stage whose inputs' content had changed (both revisions' ECO settings
file holds the new setting), and rebuilt the ECO rounds, finish, GDS and
views of both, then ran every own check and sign-off run of both. It was
not a clean run from an empty build folder: synthesis to detailed routing
are those of the clean run of commit 397d973, whose stage inputs equal
this commit's. A clean run of commit 199ec2a was not made.

The final revision's ECO rounds took 1,657 s (beside the base's and the
stopped run's sign-off) and 395 s. The first round buffered two
sg13g2_o21ai_1 gates (_44064_, _43270_), which have no larger size, and
_64180_; the second round's report before repair held one macro input
over its limit (u_delay_ram1 A_DIN[8], 0.61 ns against 0.60 ns), which
its repair mended. The flow's own figures on the final extraction were
setup -0.040 ns and hold +0.029 ns, with no pin over a limit. The base's
rebuilt final netlist is identical to that of the clean run of commit
696f3d1 (same MD5), and so are its ECO and final timing reports.

Every own check passed on both revisions: floorplan (51.0% and 54.9%
utilization), four-state reset and noise table reset on both netlists,
scan shift through 8 chains, the views against the DEF, and for the final
revision the macro match, which refused its planted fault. Sign-off gave::

   SIGNOFF PASS ddc_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ddc_channel_final: 30 passed; not applicable: rebuilt, levels, faults, record

========================  ==============  ==============
figure                    base            final
========================  ==============  ==============
setup slack, slow         +0.337 ns       +0.162 ns
hold slack, fast          +0.046 ns       +0.043 ns
clock slew, typical       129 ps          127 ps
port skew, clk, slow      0.340 ns        0.185 ns
power                     54.07 mW        58.64 mW
static IR drop            0.104%          0.129%
cell area                 821,638 um2     887,528 um2
logic cells               29,918          32,714
line and branch coverage  99.2%, 98.6%    99.2%, 98.7%
mutants killed            93.3%           96.7%
clk to evt_tvalid, slow   3.086 ns        3.624 ns
========================  ==============  ==============

The final revision's worst setup path is the fit solver's
u_fit_solver.product[0] to offset_sum[22] (+0.162 ns). runs/signoff.csv
holds both revisions' figures of this run. The base's equal those of its
signed-off builds of commits 97695a6, 9123dee and 790b4a2.

5 Next step
===========

A clean ``make signoff`` from an empty build folder was still to be made.
It was made at commit ea79d32 and rebuilt the same databases
(release_fourth.rst).
