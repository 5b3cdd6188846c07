=================================================
Clock tree and global route on the frozen outline
=================================================

1 Run
=====

The frozen RTL (commit 69fbb3b) was taken through ``make gds`` on the fixed
outline, with the clock tree and routing scripts as they stood at commit
``d106471`` plus the working changes of the clock and routing settings.
Timing is func mode with propagated clocks, 5% derates and the SDC re-read
after the tree, at the slow corner for setup and the fast corner for hold.

2 Clock tree
============

The tree is a trunk up the middle column with one tree for each region
between the macro rows, within the kit's fanout limit of 8. The macros'
clock pins arrive early by 0.15 to 0.46 ns against the plan's 0.4 ns.

=============================  ============
figure                         after CTS
=============================  ============
setup WNS, slow                +0.154 ns
hold WNS, fast                 +0.048 ns
clk mean arrival, slow         2.527 ns
pclk mean arrival, slow        0.880 ns
run time                       322 s
=============================  ============

3 Global route
==============

Global routing with the adjustments read from the congestion map (Metal4
at 0.1 and Metal5 at 0.2) has no overflow.

=========  ==========  ===========
layer      usage       overflow
=========  ==========  ===========
Metal2     45.6%       0
Metal3     55.9%       0
Metal4     14.0%       0
Metal5     23.1%       0
=========  ==========  ===========

Timing read on the global routes before and after the repair step::

   before repair   setup slack slow  -0.032 ns   hold slack fast  (see below)
   after repair    setup slack slow  -0.499 ns   hold slack fast  -0.332 ns

   Startpoint: u_pixel_input.hold_count[0]$_DFFE_PN0P_
   Endpoint: u_pixel_input.staged_count_floor[6]$_DFFE_PN0N_
                                       -0.499   slack (VIOLATED)
   Startpoint: u_fit_bank.entry[150]$_DFF_PN0_
   Endpoint: u_fit_bank.entry[361]$_DFF_PN0_
                                       -0.332   slack (VIOLATED)

4 Diagnosis
===========

The repair at global route made setup worse, from -0.032 ns to -0.499 ns.
The worst setup endpoints are the staged fit settings in the pixel input,
registers with an active-low load enable, reached from the error hold
counter. The worst hold paths end in the fit bank's entries, which are
clocked through one clock gate each, so each entry's clock arrives late
against the solver's registers that feed it, and the hold repair buffers
these paths at both corners. The detailed route went ahead on this
database, because no overflow remained and the session's time did not
allow another tree and global route. The fit bank's gated entries should
be balanced against their writers in the clock tree, or the repair kept
to hold at the fast corner with a setup margin, before the next route.

5 Detailed route
================

The detailed route of that database converged from 14,544 violations
after the first iteration to 7,806, 6,794, 238, 47 and then 11 and 10 in
the next iterations, and spent its stubborn-tile iterations between 6 and
3 violations. It was stopped after about 1 hour 55 minutes, because the
stubborn-tile iterations no longer converged, with this count::

   [INFO DRT-0199]   Number of violations = 3.

The routed database was therefore not finished, and no fill, final
database, GDS or extraction followed it. Nothing after global route in
this record has been judged by the sign-off command.
