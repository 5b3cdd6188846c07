===================================
First placement on the planned rows
===================================

1 Runs
======

The placed database was built with ``make place`` at depth 21 (RTL commit
``d9f1a11``, flow commit ``a1d8b9c``), then routed globally in a scratch
session to read the congestion and the timing with estimated wires. Timing
is func mode at the slow corner with 5% derates, 250 ps setup uncertainty,
ideal clocks and scan flops in.

2 Outline
=========

The outline follows the plan's rule: 3:2, wider east-west, 51% utilization
as standard-cell area of the scan-inserted netlist over core area less macro
area. The tool's row grid rounds the core up.

===========================  =====================
die                          1,893.78 x 1,262.52 um
core                         1,873.44 x 1,239.84 um
macro area                   1,002,783 um2
cell area (scan netlist)     671,912 um2
utilization as defined       50.9%
histogram channel            148.71 um
main channel                 291.47 um
===========================  =====================

3 Timing and congestion
=======================

Placed timing met the trial target of worst slack no worse than -0.42 ns,
but the global-route estimate did not.

==========================  ============  ============  ============
figure                      placed        global route  target
==========================  ============  ============  ============
setup WNS, slow             +0.196 ns     -1.02 ns      >= -0.42 ns
setup TNS, slow             0             -3.36 ns
overflow                                  0
Metal2 / Metal3 usage                     60% / 58%
==========================  ============  ============  ============

The worst path at global route, from ``reports/grt_setup_slow.txt``::

   Startpoint: pair_x[5]$_DFFE_PN0P_
   Endpoint: u_correction.fit_gain[1]$_DFF_PN0_
     8 0.13 0.83 0.82 1.78 ^ place15111/X (sg13g2_buf_1)
     ...                                        (seven more buf_1 levels)
     1 0.24 2.23 1.74 8.02 v _40661_/Y (sg13g2_nand2b_1)
                                  8.72   data arrival time
                                  7.70   data required time

The pixel position leaves the delay line in the main channel, fans out
through eight levels of buffers to the 16 entries of the fit bank's
combinational read mux, and the selected gain crosses about 1.4 mm of the
middle column back to the correction. The bank's flops sit near the solver,
which writes them, in the histogram channel. The second path
(``sums_copy`` to ``fit_class[2]``, -0.84 ns) selects one of two 112-bit
threshold copies held in the pixel input, in the same cycle as the compare.

4 Fix
=====

Both are fixed in the RTL rather than by settings. The fit bank gets a
registered read port, so the long wire to the correction has a cycle of
its own, and the read address is presented one cycle earlier so that the
latency stays 3,096 edges. The solver captures its window's thresholds and
minimum count when the window's sums arrive, and compares against that
local copy (commit ``69fbb3b``).

5 After the fix
===============

The placement was rebuilt on the fixed RTL with the same flow. Timing is
read at placement, with ideal clocks, from ``reports/4_place.txt``.

==========================  ==============  ==============
figure                      before the fix  after the fix
==========================  ==============  ==============
logic cells at synthesis    29,883 (est.)   30,017
placed cells                38,239          38,316
placed utilization          54.6%           55.1%
setup WNS, slow             +0.196 ns       -0.159 ns
setup TNS, slow             0               -1.426 ns
hold WNS, fast (no tree)    -0.269 ns       -0.272 ns
==========================  ==============  ==============

The worst placed path is now inside the event queue's admission::

   Startpoint: u_correction.deferred$_DFF_PN0_
   Endpoint: u_event_queue.g_entry[1].entry_value[20]$_DFF_PN0_
     7 0.192 2.431 1.870 6.308 ^ _36056_/Y (sg13g2_nor2_1)
                                    -0.159   slack (VIOLATED)

An unsized ``nor2_1`` drives the write steering of the queue entries with a
2.4 ns slew; the path is left to the sizing of the clock-tree stage's
repair. The column-crossing paths of the first run no longer appear among
the worst. Their slack at global route was not measured again in this run.
