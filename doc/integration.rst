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
     - Metal2, Metal4
     - between u_line_ram and u_noise_ram, with the clocks and resets next
       to the central column
   * - north
     - dmw_out_valid, dmw_out_data
     - 129
     - Metal2, Metal4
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
port registers, and the Liberty model carries the block's clock insertion
delay, so the chip's clock tree must balance against that insertion delay.

3 Clocks and resets
===================

clk is the tap's pixel clock at 120 MHz and pclk the APB clock at 50 MHz.
The two are asynchronous, and the block synchronizes every crossing inside.
rst_n and presetn are active low and may be asserted at any time,
independently of each other and of the clocks. Each is synchronized inside
the block, so the chip can drive them from any reset source without a
timing relation to the clocks. What each reset alone does is specified in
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

6 Hand-off views
================

Each revision is handed over as the following views, all built by make
from the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - layout of the block with the macros and the standard cells
   * - LEF
     - abstract with the outline, pins, TopMetal1 supply straps and
       blockages up to TopMetal1
   * - Liberty
     - timing models at the sign-off corners, with the clock insertion
       delay at the clock pins
   * - netlist
     - scan-inserted Verilog netlist of the routed block
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints by mode (func and shift)
   * - pin file
     - pin names, edges, layers and coordinates, identical in both
       revisions
