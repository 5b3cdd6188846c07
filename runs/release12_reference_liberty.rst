================================================
Release 1.2 timed on the kit's reference Liberty
================================================

1 Run
=====

Until release 1.2 the flow read the kit's reference Liberty (libs.ref,
cell library revision 0.1.4 of November 2025) and sign-off read the copy
in the OpenROAD flow scripts' platform folder (revision 0.1.3 of June
2025) for the cells and for the 64x64 and 512x64 macros. The two macros
that the platform folder lacks, the 512x32 two-port and the 256x32, were
read from libs.ref by both. From release 1.3 on, every sign-off
configuration names libs.ref in its corner and macro entries
(signoff/ddc_channel_common.toml), so that the flow and sign-off read one
library set.

Release 1.2 was rebuilt from a clean clone of commit e1a3e11, whose flow
and change files are those of release 1.2 (commit 435c3e9), by
``make -j2 released-base released-final`` and ``make CHANGE=drop_clear
views`` for each revision, at eight threads. The rebuilt stages gave
release 1.2's own figures (the metal-only stage: 125 and 127 actions,
worst changed-net setup +1.250 and +0.659 ns). Sign-off's timing group
(``--only timing``: corners, parasitics, slack, clocks, electrical,
constrained, exceptions, sdc) was then run on both changed databases with
the new corner and macro entries, four jobs each.

2 Result
========

Timing on the reference Liberty equals the flow's own figures of the
release run (runs/drop_clear_trial.rst, section 4). Setup at slow lost
0.13 ns in the base and 0.16 ns in the final revision, and hold at fast
lost 10 and 22 ps, against sign-off's figures on the platform copy. Both
stay positive in both modes at every corner. The following table gives
the figures of release 1.2 on each library set, in ns.

==============================  ============  ============  ============  ============
figure                          base, 0.1.3   base, 0.1.4   final, 0.1.3  final, 0.1.4
==============================  ============  ============  ============  ============
setup, func, slow               +0.190        +0.060        +0.226        +0.063
setup, shift, slow                            +2.572                      +3.609
hold, func, fast                +0.043        +0.033        +0.053        +0.031
hold, shift, fast                             +0.033                      +0.031
clock skew, slow                0.872         0.872         1.189         1.189
port skew                       0.180         0.180         0.162         0.162
clock slew, typical             135 ps        136 ps        135 ps        136 ps
electrical                      pass          fail          pass          pass
==============================  ============  ============  ============  ============

The base fails the electrical check on one pin, in both modes at the slow
corner::

   FAIL  electrical   17 of 19 items passed, 104 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_noise_ram.u_macro/A_DOUT[7] 64.19 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_noise_ram.u_macro/A_DOUT[7] 64.19 fF (at most 64)

The noise model's output bit 7 drives its load through a wire that was
routed at release 1.1, and the later revision of the cell library gives
its load pins enough capacitance to pass the macro's 64 fF limit by
0.19 fF. The final revision passes with the same macro. Release 1.2's
base therefore does not pass sign-off on the kit's current library set,
and the README lists this. Every other timing item passed in both
revisions (36 slack, 16 clock and 19 constraint items each).

3 Targets of release 1.3
========================

Release 1.3 is held to release 1.2's figures on the reference Liberty:
setup at slow of at least +0.060 ns (base) and +0.063 ns (final) in
function mode and +2.572 and +3.609 ns in shift mode, hold at fast of at
least +0.033 and +0.031 ns in both modes, and never below zero.
