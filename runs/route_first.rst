====================================
First detailed route to GDS
====================================

1 Run
=====

The regional clock tree of the outline before RTL freeze (36,415 placed
cells, see the clock tree record) was taken through ``make route``,
``make final`` and ``make gds`` in a build folder of its own, and the
layout groups of the sign-off command were run on the result. The detailed
route shared the machine's 15 cores with a second route, so its run time
is longer than it would be alone.

2 Stubborn markers at the clock pins
====================================

The first detailed route came down from 17,917 markers to 2 by its 11th
iteration and then held 2 or 3 until the 61st::

   [INFO DRT-0199]   Number of violations = 3.
   violation type: Metal Spacing
           srcs: net:clk net:pclk
           bbox = (989.3800, 0.0000) - (989.6600, 0.7200) on Layer Metal2
   violation type: Metal Spacing
           srcs: net:presetn net:pclk

The clock and reset pins stand one track apart on the south edge, and the
tree builder had given the pclk port net its double-spacing rule, which no
wire can keep at a pin one track from its neighbours. The route was
stopped in its first antenna round. The fix takes the non-default rule off
every net that reaches a pin, and stops the router at its 20th iteration.
The second route reached no marker at its 4th iteration::

   [INFO DRT-0199]   Number of violations = 0.

Antenna repair after the route found 47 nets, then 3, then none, in two
rounds of diodes and rerouting.

3 Parasitics of nets named like instances
=========================================

The first extraction could not be read back for 59 nets::

   [WARNING STA-1652] 6_final_slow.spef line 1164650, pin clock_trunk_25:8 not found.

The clock tree script had named each trunk, delay and split buffer and its
output net alike, and a SPEF reader takes the inner node ``clock_trunk_25:8``
for pin 8 of the instance. Those nets went unannotated, so their regions'
clocks read too early. The script now names the nets apart from their
buffers. The figures below come from the same routed database with those
59 nets renamed by hand, which changes no wire.

4 Results
=========

The following table gives the figures at each stage, func mode, from the
flow's own extraction with the rules' capacitance raised 12% at the slow
corner and lowered 12% at the fast one.

==================================  ============  ============  ============
figure                              global route  routed        run time
==================================  ============  ============  ============
setup WNS / TNS, slow               +0.095 / 0    -0.344 /      512 s
                                                  -0.953
hold WNS, slow                      +0.088        -0.048
hold WNS, fast                      +0.017        -0.061
overflow / router markers           0             0             5,483 s
antenna violations                  0             0
wire length                                       2.69 m
vias                                              297,602
==================================  ============  ============  ============

Shift mode has its worst setup slack at +4.002 ns and the same hold slack
as func. The final stage took 34 s, the two timing sessions 66 s and 58 s,
and the GDS 146 s.

The layout groups of the sign-off command on this database passed::

   PASS  placement    3 of 3 items passed, 16 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 68 s
   PASS  macros       19 of 19 items passed, 71 s
   PASS  routing      6 of 6 items passed, 352 s

5 Diagnosis
===========

Setup lost 0.44 ns from global route to the extracted layout. The worst
path runs through an sg13g2_inv_1 with eight loads, whose routed net came
out at 0.371 pF at the slow corner against 0.186 pF estimated at global
route, so its output slew reached 2.34 ns::

   8    0.371    2.340    2.171    5.828 ^ _37822_/Y (sg13g2_inv_1)
                                  -0.344   slack (VIOLATED)

The repair on global routes now holds back 20% of slew and capacitance,
0.2 ns of setup and 0.1 ns of hold. Timing of this database was not judged
by the sign-off command, and the DRC and LVS decks were not run on its GDS.
