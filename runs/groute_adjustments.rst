=====================================
Global routing adjustments by layer
=====================================

1 Runs
======

All runs route the clock-tree database of the outline before RTL freeze
(36,415 placed cells) on Metal2 to Metal5. The first three differ only in
the capacity held back on each layer and were run in scratch sessions on
the stock tree. The last is ``make groute`` on the regional tree with the
adjustments chosen, repair at global route and antenna repair.

2 Congestion
============

The macros block Metal1 to Metal4 over 44% of the core, and the router
first reported the following resources::

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       333063        112428          66.24%
   Metal3     Horizontal     430533        206240          52.10%
   Metal4     Vertical       342321        273879          19.99%
   Metal5     Horizontal     444055        364023          18.02%

With 0.65 held back on Metal2 and 0.5 on Metal3, the setting that placement
uses, the router ran 109 extra iterations in 30 minutes without removing
its overflow and was stopped. With 0.3 on every layer it finished in
18 minutes with two overflows, both vertical: one in the east strip beside
u_delay_ram1 and one at the column's edge beside u_hist_ram3, on nets of
the fit bank's gated clocks. Metal4, vertical like Metal2, carried only
18% of its capacity::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          223721        108918           48.68%             0 /  1 /  1
   Metal3          282400        175689           62.21%             0 /  0 /  0
   Metal4          227265         41543           18.28%             0 /  1 /  1
   Metal5          290270         91924           31.67%             0 /  0 /  0

Metal4's adjustment was lowered to 0.1 to give the strips and the column
vertical room, and Metal5's to 0.2, since it was a third used and crosses
the macros. Metal2 and Metal3 stay at 0.3, which keeps room on Metal2 for
pin access.

3 Results
=========

The following table lists the runs.

=================================  ==========  =========  ===========  ==========
adjustments, Metal2 to Metal5      tree        overflow   run time     setup WNS
=================================  ==========  =========  ===========  ==========
0.65, 0.5, 0.15, 0.15              stock       (stopped)  over 30 min
0.3, 0.3, 0.3, 0.3                 stock       2          18 min
0.3, 0.3, 0.1, 0.2                 stock       0          2 min        -1.49 ns
0.3, 0.3, 0.1, 0.2, with repair    regional    0          42 s         +0.095 ns
=================================  ==========  =========  ===========  ==========

Run times are the router's own and leave out pin access, which took
7 minutes on 8 threads every time. In the last run the router's final
usage was Metal2 45%, Metal3 55%, Metal4 13% and Metal5 22%. Repair on the
routed estimates took setup from -0.269 ns (TNS -2.17 ns) to +0.095 ns and
fast-corner hold from -0.017 ns to +0.017 ns, with 3 buffers, 4 resized
cells and 94 hold endpoints mended. Antenna repair placed 74 diodes and
62 jumpers, after which check_antennas found no violation. The whole
``make groute`` stage took 512 s.
