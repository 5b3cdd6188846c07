=========================================
First synthesis and the event queue depth
=========================================

1 Run
=====

The whole RTL was synthesized flat at the slow corner (``make synth``, flow
settings of commit ``a1d8b9c``) three times, with EVENT_QUEUE_DEPTH at 8, 16
and 24. Cells are counted as logic cells, that is without the buffers that
ABC inserts (``sg13g2_buf_*``) and without tie cells, because the floorplan
stage removes those buffers and the placer rebuffers the netlist itself.

2 Result
========

The following table gives the counts from ``reports/synth_stat.txt`` of each
run.

================  ===========  ============  ============
queue depth       all cells    buffers       logic cells
================  ===========  ============  ============
8                 28,587       2,045         26,542
16                35,119       6,521         28,598
24                37,605       6,948         30,657
================  ===========  ============  ============

The buffer count moves with ABC's choices and not with the depth, so only
the logic cells are compared. One queue entry costs about 257 logic cells
(64 data flops, the tlast flop, their clock gate and the write steering).

3 Decision
==========

The plan sizes the block at about 30,000 cells, and the queue depth, within
8 to 24, is the parameter that sets it. Depth 21 gives an estimated 29,883
logic cells and depth 22 about 30,140, so EVENT_QUEUE_DEPTH was set to 21
(commit ``d9f1a11``). The bench's case generator takes the same depth, and
all ten runs pass with it.

The scan-inserted netlist at depth 21 holds 32,086 cells after the
floorplan stage removed ABC's buffers and added tie cells, with 7,119 scan
flops (``reports/2_floorplan.txt``).

After the two timing fixes of the RTL (commit ``69fbb3b``, a registered
fit-bank read and the solver's local copy of its window's settings), the
synthesized netlist at depth 21 holds 36,791 cells, of which 6,764 are
ABC's buffers, 2 are ties and 8 are macros, which leaves 30,017 logic
cells.

4 Not checked
=============

The per-unit split in ``reports/2_floorplan.txt`` assigns gates to the unit
of the nearest named register they feed, so it is an attribution of a flat
netlist and not a count per module.
