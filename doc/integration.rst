==============================
ddc_channel integration notes
==============================

1 Block
=======

ddc_channel is delivered as a hard block for the inspector's image
processor, which places four instances, one per sensor tap. Each instance
runs on its tap's pixel clock and has its own APB port and event stream.
The outline, the pins and the macro placement
are the same in the base and the final revision, so the chip floorplan does
not change between them. The block's function, ports and registers are
specified in *ddc_channel interface*, and its floorplan and timing in
*ddc_channel design specification*.

2 Pins
======

2.1 Pins by edge
----------------

Each interface sits on one edge, so that the chip can place the block with
its pixel source to the west, its event sink to the east and the
die-memory path running south to north through it. The following table
lists the pins of each edge. The exact coordinates are in the pin file
delivered with each revision.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 12 30

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position
   * - west
     - pix_valid, pix_test, pix_ref, pix_line_start, pix_swath_start,
       pix_swath_end
     - 20
     - Metal3
     - level with the main logic channel
   * - east
     - evt_tvalid, evt_tready, evt_tdata, evt_tlast
     - 67
     - Metal3
     - level with the main logic channel
   * - south
     - dmw_in_valid, dmw_in_data, APB, scan, clk, rst_n, pclk, presetn
     - 232
     - Metal2
     - between u_line_ram and u_noise_ram, with the clocks and resets next
       to the central column
   * - north
     - dmw_out_valid, dmw_out_data
     - 129
     - Metal2
     - over the central column

The die-memory write bus enters on the south edge and leaves on the north
edge at the same horizontal position, so the chip can route the bus
straight through the block. The block uses
Metal1 to Metal5 for signals and TopMetal1 for its grid. TopMetal2 is free
for the chip over the whole block.

2.2 Timing at the pins
----------------------

The block is timed with its inputs driven by sg13g2_buf_4 and with 10 fF on
each output, with the input and output delays given in the design
specification, section 12.2. The chip meets these if every signal pin is
driven from a register and a buffer of that strength or stronger placed at
the block edge, and if every output feeds one register or buffer within
about 40 um. The budgets count from the mean clock arrival at the block's
registers, not from the clock pin. The Liberty models carry the block's
clock insertion delay, so the chip's clock tree must balance against that
insertion delay. The following table gives the mean arrivals of each
routed revision of release 1.2.1, as its sign-off gave them (*Release
1.2.1: three port fixes at all layers*, section 9).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Clock, revision
     - slow
     - typical
     - fast
   * - clk, base
     - 2.465 ns
     - 1.541 ns
     - 1.031 ns
   * - clk, final
     - 2.711 ns
     - 1.694 ns
     - 1.132 ns
   * - pclk, base
     - 0.924 ns
     - 0.586 ns
     - 0.388 ns
   * - pclk, final
     - 0.929 ns
     - 0.587 ns
     - 0.389 ns

rst_n and presetn are asynchronous. The functional constraints bound them
by one clk period (8.333 ns) to their synchronizers, without a hold check,
and the timing models show that bound as a setup arc.

3 Clocks and resets
===================

clk is the tap's pixel clock, at most 120 MHz, and pclk the APB clock, at
most 50 MHz. The two are asynchronous, and the block synchronizes every
crossing inside. rst_n and presetn are active low and may be asserted at any
time, for at least 1 ns, independently of each other and of the clocks. Each
is synchronized inside the block, so the chip can drive them from any reset
source without a timing relation to the clocks. What each reset alone does is specified in
the interface document, section 7.

4 Supply
========

The block's supply pins are its TopMetal1 straps, which run north-south
over the whole block, VDD and VSS alternating, 4.0 um wide with one pair
every 75.6 um. The chip's TopMetal2 straps run east-west across them and
connect with TopVia2 where they cross. There is no other supply
connection. The macros' array supply is joined to VDD inside the block.

The static IR drop of the block is analysed with the supply fed only at
those crossings. The analysis assumes chip TopMetal2 straps every 100 um
on each rail, which chip integration must confirm. Within that feed the
block takes 3% of the supply on each rail. The drop in the chip's own grid
down to the crossings adds to it, and must come from the chip's share of
its budget.

5 Scan
======

The block has eight scan chains with their ports on the south edge.
Chains 0 to 6 are clocked by clk and chain 7 by pclk, so a chain never
crosses a clock domain. In shift, scan_mode and scan_en are 1 and both
clocks run at 40 ns. scan_mode also takes the resets straight from the
ports. The chains are stitched inside the block by location, and their
lengths are reported with each revision. The chip connects each scan_in
and scan_out pair to its scan controller as a separate chain or
concatenates chains of the same clock. The macros are not scanned, and
their content is undefined after a scan test.

Both revisions gate each scan_out port with scan_en, so that it holds 0
in function mode (DR-27 in the design review). A chip that leaves
scan_out unconnected in function mode sees no difference.

6 Hand-off views
================

6.1 Views
---------

Each revision is handed over as the views below. They are built by
``make views`` (with ``REVISION=final`` for the final revision) from the
routed database of that revision, into the folder views of its build
folder. None of them is kept in the repository. The following table lists
the views and the script that writes each.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Content
     - Written by
   * - ddc_channel.gds
     - layout of the block with the macros and the standard cells
     - copy of the flow's GDS (flow/gds.py)
   * - ddc_channel.v
     - scan-inserted netlist of the routed block, without supply pins
     - write_verilog (flow/handoff.tcl)
   * - ddc_channel_pg.v
     - the same netlist with VDD and VSS on every cell
     - write_verilog -include_pwr_gnd (flow/handoff.tcl)
   * - ddc_channel_slow.spef, _typical.spef, _fast.spef
     - extracted parasitics by corner
     - copies of the flow's extraction (flow/extract.tcl)
   * - ddc_channel.lef
     - abstract with the outline, the pins and the blockages
     - write_abstract_lef (flow/handoff.tcl)
   * - ddc_channel_slow.lib, _typical.lib, _fast.lib
     - timing models, one for each corner
     - write_timing_model (flow/handoff.tcl)
   * - ddc_channel_func.sdc, _shift.sdc
     - stand-alone constraints of each mode
     - flow/handoff.tcl
   * - ddc_channel_pins.txt
     - pin file
     - scripts/write_pin_file.tcl

The netlists leave out the filler cells, which have no logic, and keep
every other cell, antenna diodes and the delay cells of the hold repair
included. The GDS holds no metal fill, which the chip adds with its own.

6.2 Corners
-----------

The models and parasitics cover three corners. The flow itself repairs and
reports at slow and fast only, and typical is added for the views. The
following table gives the kit's Liberty files for each corner.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Standard cells
     - SRAM macros
   * - slow
     - sg13g2_stdcell_slow_1p08V_125C
     - RM_IHPSG13_*_slow_1p08V_125C
   * - typical
     - sg13g2_stdcell_typ_1p20V_25C
     - RM_IHPSG13_*_typ_1p20V_25C
   * - fast
     - sg13g2_stdcell_fast_1p32V_m40C
     - RM_IHPSG13_*_fast_1p32V_m55C

The kit has all three views of each of the four SRAM masters, so no figure
rests on a typical-only SRAM model. Note that the fast SRAM view is
characterized at -55 C and the cells at -40 C. The typical parasitics are
the nominal extraction with the kit's rules. The slow and fast files are
the same extraction with 12% more and 12% less capacitance, the spread of
the kit's other rule sets. Sign-off extracts afresh with its own rules,
so its slack differs from what the hand-off parasitics give.

6.3 Timing models
-----------------

Each model is written by write_timing_model in an OpenROAD session of its
own, with only that corner's Liberty and parasitics loaded. With several
corners in one session, the clock-to-output of one corner is taken into
the model of another. The model of each corner is written from the
functional constraints without set_driving_cell and without the 5%
derates. A driving cell would be counted into every arc, and the chip
applies its own derates to the model's arcs. The clock pins carry the
insertion delay as max_clock_tree_path and min_clock_tree_path. Shift mode
is not modelled, so the scan_in arcs are those of functional mode, where
the chains do not shift.

The following table gives some arcs of the base revision's models of
release 1.2.1, for the smallest load of the tables (1 fF).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - slow
     - typical
     - fast
   * - clk to evt_tvalid (rise)
     - 3.479 ns
     - 2.159 ns
     - 1.431 ns
   * - clk insertion delay, max (rise)
     - 2.636 ns
     - 1.637 ns
     - 1.091 ns
   * - pix_valid setup to clk (rising data)
     - -0.870 ns
     - -0.586 ns
     - -0.425 ns
   * - pix_valid hold to clk (rising data)
     - 0.995 ns
     - 0.665 ns
     - 0.482 ns

6.4 Constraints
---------------

The committed constraints place each port budget against the register
nearest the mean clock arrival, which a procedure of the sign-off tool
finds in the layout. The hand-off SDC of each mode names that register
instead (set_input_delay and set_output_delay with -reference_pin), so it
reads in any SDC reader without the sign-off tool. It sets the clocks as
propagated, because the tree is built. The clocks, uncertainties, derates,
case analysis, drivers, loads and exceptions are those of the committed
file. The register is chosen with all three corners loaded, so that it
lies near the mean at each. With the slow corner alone, the functional SDC
of the base revision gives the same slack as the flow's final report
(setup 0.403 ns, hold 0.134 ns at release 1.2.1).

6.5 Abstract
------------

The abstract blocks the whole outline on Metal1 to Metal5, where the
signals are routed, and on TopMetal1, which holds the block's grid. The
chip may route TopMetal2 over the block and reaches the supply pins with
TopVia2, which the abstract leaves free. The VDD and VSS pins are the 25
TopMetal1 straps of each net described in section 4. The signal pins lie
on the edges as in section 2.1, each a single shape of 0.2 x 0.72 um
(Metal2 on the south and north edges, Metal3 on the west and east edges).
The abstract has no antenna figures, so the chip must put a diode beside
each of its gates that a block output drives, and beside each input of the
block.

The IR-drop figure of section 4 rests on the assumed chip TopMetal2 straps
every 100 um on each rail. The chip must confirm that feed, or the block's
analysis must be run again with the real one.

6.6 Pin file
------------

The pin file lists every signal port of the block, one row for each bit.
A bus bit is named with its index, and its bus and the bus width are given
beside it. The supply pins are not listed, because they are straps, not
points (section 4 and the abstract give them). The columns are described
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Content
   * - port
     - port name, with the bit index for a bus bit
   * - bus
     - bus name, or - for a single-bit port
   * - bits
     - width of the bus, 1 for a single-bit port
   * - direction
     - input or output
   * - edge
     - south, north, west or east
   * - layer
     - metal layer of the pin shape
   * - x, y
     - centre of the pin shape in um from the lower-left corner of the block
   * - dx, dy
     - size of the pin shape in um
   * - clock
     - clock that the port's budget counts against, or - for an
       asynchronous or constant port
   * - max_ns, min_ns
     - input or output delay of the functional SDC, or - where it sets none

The budgets are those of functional mode. In shift mode every port but
the test controls and the resets gets 10 ns on each side, as the design
specification states in section 12.2. The ports without a clock are rst_n
and presetn, which are asynchronous, and scan_mode and scan_en, which are
constant in each mode.

6.7 Checks of the views
-----------------------

``make views`` ends with ``make check-handoff`` (scripts/check_handoff.tcl),
which holds the abstract and the pin file to the final DEF. Every DEF pin must be in each exactly
once, on the same layer, with the same position, size, direction and edge,
and the abstract must have the DEF's outline, VDD and VSS only on
TopMetal1, full blockages on Metal1 to Metal5 and TopMetal1, and nothing
on TopVia2 or TopMetal2. ``make check-handoff-fault`` moves pix_valid by
0.48 um in a copy of the abstract and evt_tlast by 5.04 um in a copy of
the pin file, and fails unless the check rejects each copy on that pin.

The timing models are not checked against flat timing of the block, and
the abstract has not been read into a chip floorplan.

7 Revisions
===========

Two revisions of the block are delivered. The base revision interpolates
nothing and goes to the alpha tools. The final revision blends each pixel's
gain and offset with its nearer neighbour window's fit (*ddc_channel design
specification*, section 6.6), and replaces the base once it is approved.
The chip sees the same block in both: the ports, the pin shapes, edges and
order, the outline and the macro placement are equal. The sign-off
command's frozen check holds the final revision's pins, pin order and
outline to the base's final database, and scripts/check_macro_match.tcl
holds every macro's name, cell, origin and orientation to it. The chip
floorplan, the supply feed and the four instances therefore do not change
when the final revision replaces the base.

The following table lists what differs between them. Figures come from the
clean ``make signoff`` of commit 617602d, which is release 1.2.1
(*Release 1.2.1: three port fixes at all layers*, section 9).

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Base revision
     - Final revision
   * - corrected reference
     - window's own fit (specification section 6.5)
     - own and neighbour fit blended (section 6.6), so events differ
   * - pixel-to-result latency
     - 3,096 cycles
     - 3,096 cycles
   * - cells without buffers, utilization
     - 30,163, 51.1%
     - 32,934, 55.0%
   * - clk to evt_tvalid in the timing model, smallest load
     - 3.479, 2.159 and 1.431 ns (slow, typical, fast)
     - 3.337, 2.086 and 1.396 ns
   * - clk insertion delay in the timing model, max, slow
     - 2.636 ns
     - 3.123 ns
   * - power on the workload
     - 54.29 mW
     - 59.97 mW
   * - scan_out in function mode
     - held at 0
     - held at 0
   * - sign-off
     - SIGNOFF PASS (commit 617602d)
     - SIGNOFF PASS (commit 617602d)

Both revisions' views come from the signed-off databases of that run.

The following picture of the routed final revision was drawn from that
run's database with flow/layout_image.py, as ``make REVISION=final
image-final`` draws it. Its macros and pins
lie where the base's do, and its standard cells and wiring are its own.

.. image:: images/ddc_channel_final_routed.png
   :alt: Routed ddc_channel, final revision

8 Spare cells
=============

8.1 Islands
-----------

Both revisions carry 78 islands of spare cells in the same places, so a
logic change found after the base layers are made can be built by a new
set of metal and via masks. The islands stand on a 120 um grid over every
region that holds logic, the write bus column and the strips beside the
macro rows included, and never over a macro (*ddc_channel design
specification*, section 14). The following table lists the cells of one
island.

=================================  =====  ===================================
Cell                               Count  State
=================================  =====  ===================================
sg13g2_inv_2                       2      input tied low, output open
sg13g2_buf_2, sg13g2_buf_8         1 + 1  input tied low, output open
sg13g2_nand2_2, sg13g2_nor2_2      1 + 1  inputs tied low, output open
sg13g2_a21oi_2                     1      inputs tied low, output open
sg13g2_mux2_2                      1      inputs tied low, output open
sg13g2_xor2_1                      1      inputs tied low, output open
sg13g2_sdfrbp_1                    1      clock on the clk tree, held in reset
sg13g2_dlygate4sd3_1               1      input tied low, output open
sg13g2_tielo                       3      tie the inputs, at most 7 each
sg13g2_tiehi                       1      output open, a constant 1
=================================  =====  ===================================

The block's 858 spares take 15,851 um2, and 18,115 um2 with their ties.
They are named spare_yLL_xII_KINDn, where LL is the grid line counted from
the south and II the island's place along it from the west, for example
spare_y02_x06_mux0. The tie nets are named after their tie cells with the
suffix _low. The spares are fixed, are on no scan chain, and take no part
in the function or the scan test. Only the spare flops' clock pins load
the clk tree. The spares add their leakage and the spare flops' clock
power, which the sign-off power figures of each release include.

8.2 Metal-only changes
----------------------

A change is written as a change file with one action a line, and # starts
a comment.

==========================  ==================================================
Action                      Effect
==========================  ==================================================
cut INSTANCE/PIN            takes the pin off its net
connect INSTANCE/PIN NET    puts the pin on NET, which is created if it is new
==========================  ==================================================

A spare's input leaves its tie when it is connected, and a spare's output
must be open before it is connected. A logic cell's pin is cut before it
is connected again, and no input may be left open. The stage never adds,
moves or resizes a cell, and inserts no tie or fill cell.

A release's metal-only change is built by make from committed files, at
its release's commit for release 1.2 (CHANGE=drop_clear). Its RTL is
each revision's RTL with a patch in eco/ applied to a copy, and its layout
is that revision's routed database with its change file applied by the
metal-only stage, in a build folder of its own::

    make [REVISION=final] CHANGE=NAME views

The stage writes the database, netlist, DEF, parasitics of every corner,
GDS and a report of the touched and rerouted nets, and the hand-off views
follow as in section 6. Each change has its own sign-off configuration
(release 1.2's are signoff/ddc_channel_drop_clear.toml and
signoff/ddc_channel_final_drop_clear.toml, which run at commit 435c3e9). Its
frozen check holds the base layers, the pins, the pin order and the
outline to the revision's routed database, so that only metal and vias
may differ, and its equivalence check compares the result with the
synthesized netlist of the changed RTL. The spare check takes the change
file as CHECK_CHANGE and still holds every island to its plan. The GDS
layer check (scripts/check_gds_layers.py) compares the change's GDS with
the released one layer by layer, lists the masks that differ and fails on
any change outside Metal1 to Metal5 and Via1 to Via4.

A change file that is not part of a release can be tried on the routed
base by ``make metal-eco ECO_CHANGE=FILE``, which writes into
build/ddc_channel_metal_eco and is judged by
signoff/ddc_channel_metal_eco.toml.

9 Release 1.2
=============

9.1 Register change
-------------------

Release 1.2 changes one register in both revisions. A write of any value
to DROP_COUNT (0x048) clears the counter in the clk cycle in which the
handshake carries the write out, and a drop in that cycle is not counted
(*ddc_channel interface*, section 6.4). The write completes as before,
with the handshake's wait states and without PSLVERR. The other counters
still ignore writes, and the swath-end record's drop field is unchanged.
Releases 1.0 and 1.1 complete such a write and leave the counter as it
is.

9.2 Masks
---------

Release 1.2 is built on release 1.1's base layers in both revisions. The
GDS layer check of the release run of commit 435c3e9 (*Release 1.2: clean
make signoff of 435c3e9*, section 3) found differences on the following
layers only, which are the masks that the chip orders again.

==========  ==========================================
Revision    Layers that differ from release 1.1
==========  ==========================================
base        Metal1 to Metal5, Via1 to Via4 (9 masks)
final       Metal1 to Metal5, Via1 to Via4 (9 masks)
==========  ==========================================

Every other layer, TopVia1, TopMetal1 and the pins included, equals
release 1.1's.

9.3 Spares used and left
------------------------

The change takes its gates from five islands in each revision (*ddc_channel
design specification*, section 15). The following table gives the spares
used and those left in those islands. The other 73 islands are untouched,
with all of their 11 spares and their tie-high cell free.

=========  ================  ===========================================  ==============================
Revision   Island            Spares used                                  Spares left
=========  ================  ===========================================  ==============================
base       spare_y00_x09     nor, bigbuf, 2 inv, buf, mux, nand, xor,     flop, delay
                             aoi, tie-high
base       spare_y00_x10     mux, nand, 2 inv, nor, xor, aoi, tie-high    buf, bigbuf, flop, delay
base       spare_y01_x09     bigbuf, mux, nand, 2 inv, nor, xor, aoi,     buf, flop, delay
                             tie-high
base       spare_y01_x08     mux, nand, 2 inv, nor, xor, aoi, tie-high    buf, bigbuf, flop, delay
base       spare_y00_x11     mux                                          the other 10, tie-high
final      spare_y00_x09     mux, bigbuf, 2 inv, buf, nand, xor, aoi,     nor, flop, delay
                             tie-high
final      spare_y00_x10     mux, nand, 2 inv, nor, xor, aoi, tie-high    buf, bigbuf, flop, delay
final      spare_y01_x09     bigbuf, mux, nand, 2 inv, nor, xor, aoi,     buf, flop, delay
                             tie-high
final      spare_y01_x08     mux, nand, 2 inv, nor, xor, aoi, tie-high    buf, bigbuf, flop, delay
final      spare_y00_x08     mux, nand, inv                               the other 8, tie-high
=========  ================  ===========================================  ==============================

The base uses 32 spares and 4 tie-high cells of its 858 spares and 78
tie-high cells, and the final revision 33 spares and 4 tie-high cells.

10 Release 1.2.1
================

10.1 Changes at the ports
-------------------------

Release 1.2.1 corrects three behaviours in both revisions. The following
table gives each one, with the section of *ddc_channel interface* that
states it.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Release 1.2
     - Release 1.2.1
     - Section
   * - a band abandoned by a framing error can be corrected with the fits
       of a band 256 numbers earlier and give events
     - no pixel of an abandoned band gives an event
     - 3.3
   * - FRAMING_ERROR, FRAMING_ERRORS, IGNORED_STARTS and SWATH_COUNT change
       one clk edge after SWATH_ACTIVE and BUSY, so one STATUS read can show
       a swath stopped by an error with FRAMING_ERROR at 0
     - they change at the same edge as SWATH_ACTIVE and BUSY
     - 3.3, 6.2
   * - an access whose reply is on its way to pclk when rst_n falls can
       complete with PSLVERR 0 and read data 0
     - it completes with its reply, the read data or PSLVERR
     - 7.1

Release 1.2.1 also gates the base revision's scan_out ports with scan_en,
so that they hold 0 in function mode, as the final revision's do.

Software written for release 1.2 needs no change. Release 1.2.1 keeps
release 1.2's DROP_COUNT clear and, since review finding DR-41, a
presetn reset during an APB write leaves every clk-domain register
written whole or unchanged (section 7.2).

10.2 Layout
-----------

Release 1.2.1 is built at every layer, in release 1.2's outline and with
its pins, pin order and macro placement, so the chip floorplan and the
four instances do not change. Its standard cells, spares included, are
placed and routed anew, so the chip orders every mask again. The
78 spare islands stand where the plan puts them, and every spare is free,
since the DROP_COUNT clear is now part of the logic. Both revisions were
signed off in one clean ``make signoff`` of commit 617602d, with the
frozen check holding their pins, pin order and outline to release 1.2's
(*Release 1.2.1: three port fixes at all layers*, section 9).
