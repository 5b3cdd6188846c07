================================
Clock gates near their registers
================================

1 Cause
=======

The signed-off base build (commit 97695a6) needed 44 hold delay cells from
the ECO rounds and met hold at the fast corner by 46 ps. Most of the
mended endpoints lie in u_fit_accumulate, behind clock buffers that the
first ECO round added to its gated tree. Two faults of the clock-tree
script lay behind them.

* The accumulator's gate serves 304 registers, and they are spread along
  the whole histogram channel (x from 100 to 1,900 um): the first stages
  stand at the data pins of the four histogram macros and the sums at the
  east end beside the solver. One gate per region gave leaf nets up to
  1,390 um long (u_fit_accumulate.held_clk), and the fit-bank entries'
  leaves ran 700 to 780 um.
* A gate was hung on whichever tap of the ungated tree came nearest its
  target arrival, with a charge of 0.1 ns per mm of wire that rarely
  outweighed it. u_fit_solver's gate at x = 171 um was tapped at
  x = 980 um, and the gates' clock wires ran up to 1,000 um.

2 Attempts
==========

Each attempt ran ``flow/cts.tcl`` and the global-route stage on the same
placed database, at 8 threads. Leaf nets are the clock nets that drive no
buffer; their span is the x plus y extent of the driver and sinks.

==================================  ==========  ==========  ==========  ===========  ==========  ================
attempt                             leaves      longest     hold TNS    hold WNS     setup WNS   hold repair at
                                    > 300 um    register    fast,       fast,        slow,       global route
                                                leaf (um)   unrepaired  repaired     repaired
==================================  ==========  ==========  ==========  ===========  ==========  ================
signed-off build (before)           76          1,390       -3.811      +0.063       -0.075      565 cells, 1 pass
clones every 300 um, taps < 150 um  18          350         -1.717      not reached              stalled, stopped
clones every 300 um, any tap        not read                            not reached              stalled, stopped
taps within 150 um only             75          1,390       -0.793      +0.007       -0.021      497 cells, 1 pass
clones every 600 um, taps < 150 um  51          662         -1.610      +0.073       -0.149      10 passes, 12 min
==================================  ==========  ==========  ==========  ===========  ==========  ================

Cloning each gate for every 300 um run of its registers made every
register leaf local, but the hold repair at global route then stalled.
After each delay cell the resizer updates the global route, and the
router's incremental update was in overflow handling every time it was
sampled::

   #0  grt::FastRouteCore::findNetsNearPosition(...)
   #1  grt::FastRouteCore::getCongestionNets(...)
   #2  grt::GlobalRouter::updateDirtyRoutes(bool)
   #3  est::EstimateParasitics::updateParasitics()
   #4  rsz::RepairHold::makeHoldDelay(...)

It added about 100 cells in 30 minutes, where the signed-off build added
565 in one pass, and was stopped. The same happened with the clones and
the old tapping, so the clones are the trigger. The 190 gates of that
attempt, against 100, stand no closer together than before (at most 8 in
a 50 um square), and the global route before repair had no overflow. The
place of the overflow was not found.

Tapping every gate within 150 um alone halved the hold misses before
repair again, and the hold repair stayed at one pass. The remaining misses
at global route lie behind the accumulator's long leaves, for example::

   -0.074  u_fit_accumulate.t_3[0] -> u_fit_accumulate.total_r[11]

Clones every 600 um shortened the longest register leaf to 662 um and
gave the best repaired hold (+0.073 ns), but its hold repair took ten
passes and 12 minutes, and its setup at global route (-0.149 ns, in the
histogram's forward compare) was the worst of the three. It was not taken
to GDS in this session.

3 Result at GDS
===============

The clean ``make signoff`` of commit b8895d2 (runs/release_first.rst)
took the local taps to GDS. Against the signed-off build, the ECO rounds
added 24 clock-wire buffers on 15 nets (31 on 21) and 33 hold delay cells
(44), and only one of them, on a scan path, sits on the accumulator's tree.
Hold at the fast corner came to +0.049 ns in sign-off (+0.046) and the
clock slew at typical to 140 ps (129). But the write bus's north gate,
tapped within 150 um, was clocked from deep in the histogram channel's
tree, and its 128 output registers came 0.86 ns after the register mean,
which fails the port skew limit of 0.5 ns. The local taps were therefore
taken out again (commit 9123dee), and the flow is back to the tree of the
signed-off build.

4 Open
======

The aim, hold met at the fast corner without ECO delay cells on the
accumulator's tree, is not reached in the flow as committed. Two limits
were found: the stall of the incremental global route during hold repair
once the gates are cloned, and the port registers' skew once every gate is
tapped locally. The next attempt keeps the local taps for gates without
port registers, or gives the write bus gates a tap of their own on the
trunk, and takes the 600 um clones to GDS.
