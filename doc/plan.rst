==================================
ddc_channel design specification
==================================

1 Design
========

The ddc_channel block is the die-to-die defect comparator of one sensor tap
in a wafer darkfield inspector. It takes one test pixel and one reference
pixel per cycle of the 120 MHz pixel clock and reports the pixels where the
test die differs from the reference by more than its noise model allows.
The reference arrives aligned to the whole pixel. The block first applies
the swath's sub-pixel shift by bilinear interpolation. It then learns, for
every window of 32 x 8 pixels, a linear gray-level map (gain and offset)
and a contrast class from a joint test-versus-reference histogram. Each
reference pixel is corrected with the map of its window, and the residual
is compared with limits that a scatter-plot noise model gives for the
corrected gray level and the class. Defect events and one record per swath
leave on a 64-bit AXI4-Stream. An APB port loads the settings and the noise
model and reads the status.

Four copies of the block sit in the image processor, one per tap, each on
its tap's pixel clock. The block also carries the sensor interface's
128-bit die-memory write bus from its south edge to its north edge, without
processing it.

The design is one flat level in IHP SG13G2 with 8 SRAM macros and about
30,000 standard cells. Two revisions share the outline, the pins and the
macro placement. The base revision is signed off first. The final revision
interpolates gain and offset linearly across each window from the fits of
its left and right neighbours in the same band, which adds two
multiply-adds to the correction and about 8% more cells. Everything in this
document applies to both revisions unless a section says otherwise. What is
seen at the ports and registers is specified in *ddc_channel interface*.

The data flow of one band (8 lines of 256 pixels) is as follows.

1. The input stage checks the framing, counts positions and loads the
   working copy of the settings at each swath start.
2. The registration interpolates the reference against the previous line,
   which is held in u_line_ram.
3. Each pair increments one bin of its window's 16 x 16 histogram, held in
   one of two macro pairs. The pairs alternate from band to band.
4. After the band, its histogram pair is read back at four bins a cycle
   into least-squares sums, and a solver turns the sums of each window into
   gain, offset and class.
5. Meanwhile the pairs travel through a delay ring of 12 lines in two
   macros. When a pair leaves the ring, the fit of its band is ready, and
   the correction checks the pair against the noise model in u_noise_ram.
6. Events and swath-end records enter a queue in front of the AXI4-Stream
   port.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. The
following table gives their periods in each mode.

========  ============  ==============  =======================================
Clock     Function      Shift           Domain contents
========  ============  ==============  =======================================
clk       8.333 ns      40 ns           pixels, histograms, fit, delay ring,
                                        correction, events, write bus, shadow
                                        settings, counters and status
pclk      20 ns         40 ns           APB slave and the settings registers
========  ============  ==============  =======================================

Setup uncertainty is 250 ps and hold uncertainty 50 ps on both clocks in
both modes. The only paths between the domains pass through two-flop
synchronizers (ddc_sync) or are request and reply bundles that stay stable
while the synchronized request or acknowledge is high.

2.2 Resets
----------

Each clock has its own active-low reset, rst_n for clk and presetn for
pclk. Each is asserted asynchronously and released through a two-flop
synchronizer (ddc_reset_sync) in its own domain. In shift mode scan_mode
takes the reset straight from the port, so the synchronizers are bypassed.
What a reset of one domain alone does at the ports is specified in the
interface document. Internally, rst_n clears the whole clk domain except
the macro contents, the noise-table port registers (section 5.2) and the
reply of the register crossing (section 12.5), and presetn clears the
pclk domain and holds the clk-domain shadow settings at their reset
values until the pclk domain is running again.

2.3 Modes
---------

Sign-off uses two modes, which the following table defines.

======  =========  ========  =====================================================
Mode    scan_mode  scan_en   Timing
======  =========  ========  =====================================================
func    0          0         clk at 8.333 ns, pclk at 20 ns, port budgets of
                             section 12.2
shift   1          1         both clocks at 40 ns, resets held inactive, clock
                             gates open, scan_in and scan_out at 10 ns input
                             and output delay
======  =========  ========  =====================================================

3 Units and pipeline
====================

3.1 Units
---------

Each unit is one module in its own file. The following table lists the
units with their cell estimates before the first synthesis. The histogram
holds the only loop that must close in a single cycle (section 6.2).

=============================  ===================================================  ======
Module                         Contents                                             Cells
=============================  ===================================================  ======
ddc_pixel_input                input registers, positions, framing check, swath     1,200
                               acceptance, working settings
ddc_registration               line buffer, bilinear interpolation at 1/16 pixel    1,800
ddc_histogram                  address generation, read-modify-write lanes,         2,500
                               pair alternation, read-back and clear
ddc_fit_accumulate             count floor, four bins a cycle into the sums         5,000
ddc_fit_solver                 shared multiplier, serial divider, class,            4,500
                               degenerate-window rule
ddc_fit_bank                   8 windows x (gain, offset, class, tag) in 2 banks    1,500
ddc_delay_line                 word packing, ring addressing, line-start queue      2,000
ddc_correction                 gain and offset, residual, noise-model look-up,      4,000
                               limit compare, event and record format
ddc_event_queue                EVENT_QUEUE_DEPTH x 64 bits, AXI4-Stream master      3,000
ddc_write_bus_pipe             two register stages of 129 bits                        600
ddc_apb_regs, ddc_handshake    APB slave, settings, status, counters, table         2,500
                               access, clock-domain handshake
wrappers                       SRAM macros, clock gates, synchronizers
**Total**                      with 16 queue entries                                28,600
=============================  ===================================================  ======

The final revision changes two units and adds none. The following table
gives their estimates for both revisions, scaled from the syntheses of both.

==============  ==============================================  ======  ======
Module          Change in the final revision                    Base    Final
==============  ==============================================  ======  ======
ddc_fit_bank    second read port for the neighbour's entry      1,500   1,850
ddc_correction  difference, product and sum stages of the       4,000   6,200
                interpolation, 18 x 4 partial products and a
                28-bit sum
**Total**       with 16 queue entries                           28,600  31,150
==============  ==============================================  ======  ======

The synthesized netlists of the two revisions hold 29,918 and 32,714 logic
cells (buffers and ties aside), so the final revision has 9.3% more.

3.2 Queue depth as the sizing parameter
---------------------------------------

EVENT_QUEUE_DEPTH, a parameter of ddc_channel, may lie between 8 and 24
entries. It is the one size that moves the cell count by whole percents,
and it sets how many events ride out a stall of the downstream port. The
depth is set once, after the first synthesis, to bring the logic cell
count of the synthesized netlist (buffers and ties aside) nearest 30,000
cells. The rule is

   depth = 16 + round((30,000 - C16) / Centry), limited to 8 to 24,

where C16 is the cell count at depth 16 and Centry the cells per entry,
taken as one eighth of the difference between syntheses at depths 24
and 16. An entry holds 64 data bits and a last bit with their clock gate
and write steering, which the first synthesis measured at about 257 cells.

The measured figures are entered in the following table.

========================  =====================================
Figure                    Value
========================  =====================================
C16                       28,598 cells
Centry                    257 cells (30,657 at depth 24)
EVENT_QUEUE_DEPTH         21 (30,017 logic cells at RTL freeze)
========================  =====================================

3.3 Pipeline
------------

The pipeline runs at one pair per cycle and never stalls. The following
table gives the clk edge at which each step takes place for the pixel
sampled at edge n.

======================  ========================================================
Edge                    Step
======================  ========================================================
n                       pixel pair and markers sampled into the input registers
n + 1                   framing decision, position, swath acceptance
n + 2 to n + 7          line-buffer read and the two interpolation passes
n + 8                   pair at the ring input, histogram read on port A (the
                        front delay DA = 8)
n + 9                   read data captured at the histogram macro pins
n + 10                  incremented word written on port B
n + 3,085               pair at the ring output, fit-bank read address
n + 3,086               fit entry registered at the fit bank, pair registered
                        beside it in the first correction stage
n + 3,087 to n + 3,094  the other eight correction stages
n + 3,095               event offered to the queue
n + 3,096               event transferred, if the queue was empty and
                        evt_tready high
======================  ========================================================

The latency L = 3,096 cycles is 12 line times (3,072 cycles) plus
24 cycles, made up of the front delay of 8, the ring's 5 cycles of packing
and read access beyond its 3,072 slots, and 11 cycles of correction and
queue. The ring is written every cycle whether a pair is valid or not, so
the latency counts cycles and does not depend on idle cycles. The final
revision's extra correction stages, at most 16, are taken out of the ring,
so L is the same in both revisions.

The fit bank stands beside the solver in the histogram channel and the
correction in the main channel, so the read address and the entry each
cross the central column. The entry is therefore registered at the bank,
and each crossing has a cycle of its own. The cycle this adds to the
correction is taken out of the ring. A fit entry written at an edge is
seen by a read address presented at that edge or later.

In the final revision the correction has 13 stages, and the ring is four
cycles shorter to match. The ring holds 767 words instead of 768 and reads
at phase 1 of each frame as in the base (section 6.4), so a slot reaches
the ring output 3,073 cycles after the ring input. The following table
gives the edges of the final revision from the ring output on.

======================  ========================================================
Edge                    Step, final revision
======================  ========================================================
n + 3,081               pair at the ring output, read addresses of its own and
                        its neighbour's fit-bank entries, weight a
n + 3,082               both entries registered at the fit bank, pair and a
                        registered beside them (stage 1)
n + 3,083               entries registered in the correction, a cleared unless
                        the neighbour's entry holds the band's tag (stage 2)
n + 3,084               differences gn - g and on - o (stage 3)
n + 3,085               64 g + a (gn - g) and 64 o + a (on - o), each as a sum
                        word and a carry word (stage 4)
n + 3,086               bits 8:0 of G and O and their carries (stage 5)
n + 3,087               G and O (stage 6)
n + 3,088               partial products G R[3:0] and G R[7:4] (stage 7)
n + 3,089               sum, upper 12 bits kept (stage 8)
n + 3,090 to n + 3,094  clamp, residual, noise-model read, limit compare and
                        event, as in base stages 5 to 9 (stages 9 to 13)
n + 3,095               event offered to the queue
n + 3,096               event transferred, if the queue was empty and
                        evt_tready high
======================  ========================================================

Stage 4 reduces the own fit and the five rows of the product a (gn - g) to
a sum word and a carry word with three levels of 3:2 compressors, and their
carry-propagate add is split into bits 8:0 (stage 5) and bits 17:9
(stage 6). The placement stretches the stages that follow the fit bank
across the central column, so no carry in them runs through more than 13
bits. With the whole product and its add in one stage, routing left too
little margin. In the placed netlist at the slow corner the worst path of
stages 3 to 8 has 2.47 ns of slack. The ring delay is four cycles a word
plus the read phase (0 to 2) plus 4, so the ring can give up 1, 3 or 4
cycles but not 2.

4 Band timeline
===============

The fit of a band must be in the fit bank before the first pair of that
band leaves the ring. The following timeline counts edges from the first
pair of a band at the input, for a band without idle cycles.

==================================================  ==========================
Step                                                Edge
==================================================  ==========================
first pair sampled                                  0
last pair sampled                                   2,047
last histogram write                                2,057
read-back of the band's pair, 512 reads             2,058 to 2,569
read-back of window w ends                          2,121 + 64 w
fit of window w written (64 cycles later)           2,185 + 64 w
fit of window 7 written                             2,633
first pair of the band at the ring output           3,085
first pair's event transferred (L)                  3,096
==================================================  ==========================

The last fit is written 452 cycles before the first pair's read address
needs it. The 16 idle cycles allowed between lines delay the end of a band
by up to 7 x 16 = 112 cycles but do not move its first pair's arrival at
the ring output, so 340 cycles remain in the worst case.

The fit bank has two banks, selected by bit 0 of the band sequence number.
A bank is rewritten only by the band after next. When bands follow at the
full rate, band b + 2 begins at least 4,096 cycles after band b, so its
first fit is written at edge 6,281 or later. The last pair of band b leaves
the ring at edge 5,244 at the latest (5,132 plus 112 idle cycles), so the
bank is free more than 1,000 cycles before it is rewritten. An abandoned
band b + 1 can be only a few cycles long, so after a framing error no
swath start is accepted until the abandon record has been offered
(section 7.3). Band b + 2 then begins after band b has left the ring.

The histogram pair of band b is used again by band b + 2, long after its
read-back and clear have ended.

In the final revision each pixel also reads the entry of its nearer
neighbour (section 6.6), and the first pair of a band reaches the ring
output at edge 3,081. The fit of window w is first read as a neighbour, by
pixel 32 w - 16 of the band's first line, except that of window 0, which
pixel 0 reads as its own. The following table gives the margin from each
write to the first read, for a band without idle cycles and for one with 16
idle cycles between every two of its lines.

======  ===========  ==========  =======  ======  ==========
Window  Fit written  First read  Pixel    Margin  Margin,
                                                  112 idle
======  ===========  ==========  =======  ======  ==========
0       2,185        3,081       x = 0    896     784
1       2,249        3,097       x = 16   848     736
2       2,313        3,129       x = 48   816     704
3       2,377        3,161       x = 80   784     672
4       2,441        3,193       x = 112  752     640
5       2,505        3,225       x = 144  720     608
6       2,569        3,257       x = 176  688     576
7       2,633        3,289       x = 208  656     544
======  ===========  ==========  =======  ======  ==========

Every fit that a pixel needs, its own or its neighbour's, is therefore in
the bank at least 544 cycles before the pixel reads it. The neighbour's
entry lies in the same bank as the pixel's own, so the rewrite margins hold
for it as well. The last pair of band b reads the bank at edge 5,240 at the
latest, 1,041 cycles before band b + 2 writes its first fit at edge 6,281.
After a framing error at edge n_err, the last complete band was sampled
before n_err and reads the bank up to edge n_err + 3,080. The next swath
start is accepted at n_err + 3,096 at the earliest, so the next fit in that
bank is written at n_err + 5,281 or later, 2,201 cycles after that band's
last read.

5 Memories
==========

5.1 Macros
----------

The eight macros are the kit's, each behind a wrapper that ties A_DLY and
B_DLY to 1, the BIST inputs to 0 and the bit masks to all ones, and holds
the capture register at the data outputs. A read issued at edge k has its
data in that register after edge k + 1. The following table lists the
instances.

==================  ================================  =================  ===============================
Instance            Macro                             Size (um)          Use
==================  ================================  =================  ===============================
u_line_ram          RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36     previous reference line
u_hist_ram0..3      RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77    joint histograms, port A reads,
                                                                         port B writes
u_delay_ram0..1     RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34    delay ring of pixel pairs
u_noise_ram         RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78    noise model limits
==================  ================================  =================  ===============================

The macros cover 1,002,783 um2. Their signal pins sit along one long edge
on Metal2, and their supply pins are Metal4 stripes. Inside the macros
Metal1 to Metal4 are blocked.

5.2 Packing
-----------

Each memory is packed so that no macro port is asked for more than one
access per cycle. The following table summarizes the packing and the
access rate.

===============  ===========================================  ===================================
Memory           Word and address                             Accesses
===============  ===========================================  ===================================
line buffer      8 pixels a word, pixel k at bits 8k+7:8k,    one write of the current line and
                 word address {line[0], x[7:3]}               one read of the previous line every
                                                              8 cycles
histogram        two 16-bit bins a word, 512 words a bank,    one read and one write a cycle in
                 two banks a pair (section 6.2)               the active pair, one read and one
                                                              clear a cycle in the pair being
                                                              read back
delay ring       four pairs a word, pair k at bits            one write and one read every
                 16k+15:16k with the test pixel in the        4 cycles, alternating between the
                 upper byte, even words in u_delay_ram0 and   two macros
                 odd words in u_delay_ram1
noise model      one entry a word, address {C[7:3], class}    one read a cycle while correcting,
                                                              APB access only while idle
===============  ===========================================  ===================================

The line buffer's content after power-up or a reset never reaches the
interpolation, because the first line of a swath uses itself as the previous
line (section 6.1).

The noise model is the only memory whose content must outlive rst_n. The
registers that drive u_noise_ram's enable, write, address and data pins
therefore have no reset. An asynchronous rst_n that cleared them could
change a pin inside the macro's hold window after a clock edge (up to
1.1 ns at the slow corner) and leave the stored table undefined. With these
registers the pins change only at clock edges, and the idle look-up and
table requests in reset disable the port at the first edge. The histogram
pairs are cleared after rst_n, the delay ring is read only behind line
marks queued after it, and the line buffer is covered by the first-line
rule, so the other macros need no such registers. The project's own check
table_reset_check follows the clear arcs from rst_n in the synthesized
netlist and fails if any reaches an input of u_noise_ram.

u_noise_ram is enabled only in a cycle that looks up a pixel or carries out
a table access. A table access is carried out only while the ring is idle
and takes one enabled cycle, so the port stays disabled in the cycles after
a table write. The wrapper asserts this two cycles after every write.

6 Datapath arithmetic
=====================

All arithmetic is in integers, and the results are defined to the bit.

6.1 Registration
----------------

The shift settings DX and DY are in sixteenths of a pixel (0 to 15). For the
pixel at x on a line, c[x] is the current line's reference pixel and p[x]
the previous line's. On the first line of a swath p[x] is c[x]. A line
whose 12-bit number has wrapped to 0 is not a first line and uses the line
before it. At x = 0, c[-1] is c[0] and p[-1] is p[0]. The registered reference is

   R = ((16-DX)(16-DY) c[x] + DX (16-DY) c[x-1] + (16-DX) DY p[x] + DX DY p[x-1] + 128) >> 8.

The weights sum to 256, so R fits in 8 bits. The
hardware forms the horizontal sums (16-DX) c[x] + DX c[x-1] and the same
for p (12 bits each), then the vertical sum (16-DY) h_c + DY h_p (16 bits),
adds 128 and drops 8 bits. No intermediate rounding occurs, so this equals
the formula. The test pixel T is used unchanged.

6.2 Histogram addressing and forwarding
---------------------------------------

For each pair (T, R) of an accepted swath the window is w = x[7:5], the test
bin tb = T[7:4] and the reference bin rb = R[7:4]. The band's pair of macros
is bit 0 of the band sequence number (pair A is u_hist_ram0 and 1, pair B
is u_hist_ram2 and 3). Within the pair, the bank is rb[0], the half-word is
rb[1] (bits 15:0 or 31:16) and the word address is {w, tb, rb[3:2]}. One
address read from both banks therefore returns four bins of one window,
which is what the read-back needs. A bin counts at most the 256 pixels of
its window in one band, so 16 bits do not wrap.

The read-modify-write reads port A at edge k, captures the word at the
macro pins at edge k + 1 and writes the incremented word on port B at edge
k + 2. A pair that follows one or two cycles behind a pair with the same
pair, bank and word address takes the in-flight word instead of the
macro's, with the one-cycle-behind word taking priority. The match flags
are computed from the registered addresses a cycle ahead, so the loop in
one cycle is the captured word, a three-way select, a 16-bit increment of
the selected half and the port B setup.

The read-back runs over the band's pair once the last write is done. It
reads both banks at the same address in the order window 0 to 7, then tb
0 to 15, then rb[3:2] 0 to 3, which is 64 reads a window and 512 a band, and
writes zero behind each read on port B. The read-back address is simply a
counter whose bits are the address fields, the same scheme as the address
generators of *Macro-programmable DSP architecture for parallel/pipelined
data path units, targeted for FFT based algorithms*, section 3. The clear
after a reset and after an abandoned band uses the same counter without
reading.

6.3 Fit arithmetic
------------------

The read-back delivers four bins a cycle. A bin is used only if its count n
is above COUNT_FLOOR. With the bin centres r = 2 rb + 1 and t = 2 tb + 1 (in
units of 8 gray levels), the accumulator forms the following sums over the
used bins of a window.

=======  ================  ==============  =======
Sum      Definition        Largest value   Bits
=======  ================  ==============  =======
N        sum of n          256             9
Sr       sum of n r        7,936           13
St       sum of n t        7,936           13
Srr      sum of n r r      246,016         18
Srt      sum of n r t      246,016         18
=======  ================  ==============  =======

The solver then forms D = N Srr - Sr Sr (not negative, at most
14,745,600, 24 bits) and Nm = N Srt - Sr St (signed, magnitude at most
14,745,600, 25 bits). The window is degenerate if N < MIN_COUNT or D = 0,
which includes N = 0. Its results are defined as follows.

=========  ========================  ====================================================
Result     Format                    Value
=========  ========================  ====================================================
gain       unsigned 2.10, 12 bits    1,024 if degenerate, else 0 if Nm <= 0, else
                                     min(4,095, floor(1,024 Nm / D))
offset     signed quarter gray       0 if N = 0, else On = 1,024 St - gain Sr and
           levels, 12 bits           offset = sign(On) floor(\|On\| / (32 N)), clamped to
                                     -2,048 to 2,047
variance   gray levels squared,      0 if degenerate, else
           16 bits                   min(65,535, floor(64 D / (N N)))
class      3 bits                    0 if degenerate, else the number of thresholds
                                     CLASS_THRESHOLD0 to 6 with variance >= threshold
=========  ========================  ====================================================

The offset is truncated toward zero. A degenerate window thus gets gain 1.0
and the mean difference between test and reference as its offset. The
variance stays at or below 14,400 with these bin centres, so its clamp does not
act, and it is kept only to define the field. On lies between -32,497,920
and 8,126,464 (26 bits signed).

The solver uses one 18 x 13 bit multiplier for its six products (N Srr,
Sr Sr, N Srt, Sr St, N N and gain Sr) and one divider that produces two
quotient bits a cycle for the gain, the variance and the offset. It takes
32 cycles a window, half the read-back's 64, and the sums are double
buffered between the accumulator and the solver. The result of window w is
written into the fit bank, bank band_seq[0] and entry w, with the band
sequence number (8 bits) as its tag, 64 cycles after the window's
read-back ends. Each entry also holds a valid bit, which rst_n clears and
the write sets. An entry matches a band only if it is valid and holds the
band's tag, so the first band after a reset, which has sequence number 0,
never matches an entry left by the reset.

An abandoned band gets no fit (*ddc_channel interface*, section 3.3). At
the edge after its framing error, n_err + 1, every entry that holds its
tag is made invalid. Only the band's own bank can hold an entry with that
tag, left by a band a multiple of 256 sequence numbers earlier, so the
abandoned band matches no entry however many bands were abandoned before
it. The complete band before it in the same bank, whose pairs are still
corrected, has another tag and keeps its entries. With 16 idle cycles
between its lines, the band's last pixel is sampled at edge 7 x 272 + 255
= 2,159 of its timeline (section 4), so its framing error is detected at
edge 2,160 at the latest. Its first pair presents its read address at edge
3,081 (final revision) or 3,085, so the clear comes at least 920 cycles
before any pair of the band reads the bank.

6.4 Delay ring and line-start queue
-----------------------------------

The ring holds 768 words of four pairs, 3,072 slots. Every frame of four
cycles reads the oldest word of the ring and then writes the newest word
to the same address, in the macro whose turn it is. A slot written at the
ring input reaches the ring output 3,077 cycles later. The ring uses 384
of the 512 words of each macro, and the final revision takes its extra
stages from these words.

Valid, position and band are not stored in the ring. The input stage
places a mark in the slot of each line start of an accepted swath, of
each swath end and of each framing error, with the line, swath and band
sequence numbers. The marks wait in a 16-entry queue beside the ring and
are taken off at the ring output when their slot arrives. The correction
side regenerates valid, x, line and band from them. The queue cannot
overflow. Line starts that enter it are at least 256 cycles apart, so at
most 13 fit in the 3,077 cycles of the ring, and swath ends are at least
2,048 cycles apart, which adds at most 2, for 15 entries. A framing error
adds one mark and stops the line starts of its swath, and the next swath
starts only after that mark has left the queue.

6.5 Correction and noise-model index
------------------------------------

A pixel of a queued line is corrected only if the fit-bank entry of its
window, in bank band_seq[0], is valid and holds the tag of its band
(section 6.3). Otherwise it gives no event, which is the case for every
pixel of an abandoned band. With gain g, offset o and class k from that
entry,

   C = clamp((4 g R + 1,024 o + 2,048) >> 12, 0, 255),

with an arithmetic shift (floor). The sum lies between -2,095,104 and
6,275,076 and needs 24 bits signed. The residual T - C is 9 bits signed.
The noise model is read at index {C[7:3], k}, so C[7:3] forms index bits
7:3 and the class bits 2:0. The pixel is a defect if the residual is above
the entry's UPPER field or below minus its LOWER field (interface document,
section 6.2).

6.6 Interpolated gain and offset (final revision)
-------------------------------------------------

In the final revision each window's fit applies in full only at the
window's centre, between its pixels 15 and 16, and gain and offset change
linearly from one window's centre to the next. A pixel at x lies in window
w = x >> 5 at place p = x & 31. It blends its own window's fit with the fit
of its nearer neighbour in the same band, with a neighbour weight a in
64ths, as the following table defines.

==========  ==================  ======================
Place p     Neighbour window    Weight a (64ths)
==========  ==================  ======================
0 to 15     w - 1               31 - 2 p (31 down to 1)
16 to 31    w + 1               2 p - 31 (1 up to 31)
==========  ==================  ======================

The weight is 0 where the neighbour lies outside windows 0 to 7, so the
outer halves of windows 0 and 7 use their own fit alone. It is also 0 where
the neighbour's fit-bank entry, in bank band_seq[0], is not valid or does
not hold the tag of the pixel's band. A degenerate neighbour (section 6.3)
takes part with its gain of 1.0 and its offset like any other fit. The
neighbour's entry is read from the same bank and at the same edge as the
pixel's own (section 3.3). The pixel is still corrected only if its own
window's entry is valid and holds the band's tag, and the class k always
comes from its own window.

With own fit (g, o) and neighbour fit (gn, on), the interpolated gain G and
offset O keep the six extra fraction bits of the weight, and the corrected
reference is rounded once,

   G = 64 g + a (gn - g), from 0 to 262,080 (18 bits unsigned),

   O = 64 o + a (on - o), from -131,072 to 131,008 (18 bits signed),

   C = clamp((4 G R + 1,024 O + 131,072) >> 18, 0, 255).

The sum lies between -134,086,656 and 401,604,864 and needs 30 bits
signed. With a = 0 the rule gives exactly the base revision's C. At the
edge between windows w and w + 1, pixel 31 of w weights the fits of w and
w + 1 as 33 to 31 and pixel 0 of w + 1 as 31 to 33, so a step between
neighbouring fits is spread evenly over the 32 pixels between their
centres. The residual, the
noise-model index and the limit compare are those of section 6.5.

7 Settings and copies
=====================

7.1 Copies
----------

Software writes the settings on APB into the pclk-domain registers. Each
write is carried at once through the four-phase handshake into a shadow
copy in the clk domain, and the APB access completes only when the shadow
has taken it. The input stage loads the shadow into its working copy in the
cycle of an accepted swath start, so a swath runs with the settings that
stood at its start.

The last band of a swath is read back and fitted while the next swath may
already run with new settings. The fit settings therefore have two working
copies, indexed by bit 0 of the swath number, and the copy index travels
with the band into the read-back. The following table lists what each copy
holds and who reads it.

=================================================  ============  ===================================
Setting                                            Copies        Used by
=================================================  ============  ===================================
ENABLE                                             shadow only   swath acceptance
DX, DY                                             one working   registration of the active swath
COUNT_FLOOR, MIN_COUNT, CLASS_THRESHOLD0 to 6      two working   accumulator and solver of the
                                                                 band being fitted
noise model                                        u_noise_ram   correction, fixed while busy
=================================================  ============  ===================================

For swaths that end normally two copies suffice. Such a swath covers at
least one band of 2,048 cycles, and the fit of a band ends 586 cycles after
its last pair, so no band of swath k is still being fitted when swath k + 2
starts. An abandoned swath k + 1 can be two cycles long, and swath k + 2
is then held off by the wait after a framing error (section 7.3). The
correction reads no setting except the noise model, which cannot change
while the channel is busy.

7.2 Busy and ready
------------------

The clk domain is busy from an accepted swath start until the swath-end or
abandon record of the last swath has been offered to the queue with no
swath active. Noise-model writes are refused while it is busy, while
ENABLE is set and while the clk domain is in reset, so a table write never
meets a look-up.

Ready means that no clear and no read-back is pending or running on either
histogram pair. A read-back is pending from the edge after a band's last
pair, and a clear from the edge after a framing error or after the reset
synchronizer releases, until its window begins.

7.3 Swath acceptance
--------------------

A swath start is accepted only if ENABLE is set in the shadow, the pclk
domain is out of reset, no swath is active, BUSY has fallen since the last
framing error, no clear is pending or running on either pair, and no
read-back is pending or running on the pair that the swath's first band
will use. The last rule lets a swath follow the previous one without an
idle cycle while the previous band's pair is read back, because the next
band uses the other pair.

The wait after a framing error is needed because an abandoned swath can
be two cycles long. When swath k of one band is followed at once by such a
swath, the clears and read-backs alone would let swath k + 2 start 525
cycles after swath k ends. Its band would then overwrite the fits of swath
k's band while that band is still corrected (*ddc_channel design review*,
DR-10). With the wait the first start is accepted at n_err + 3,096, the
edge after the abandon record is offered.

8 Event queue and records
=========================

The queue holds EVENT_QUEUE_DEPTH entries of 64 data bits and a last bit.
The head entry is a register on the output pins and the others form a
ring behind it, so evt_tready steers only the head and the read pointer.
At most one event and one record are offered in a cycle, and the record
goes in first. Events are admitted only while at least three entries would
stay free after the record, so the last two entries are kept for records
and the records of two swaths always find room in a queue full of events.
The admission rules, the word layouts and the longest stall that keeps
every record are specified in the interface document.

The record of a swath carries the number of lines completed and the
numbers of events admitted and dropped for that swath. The correction keeps
these per-swath counts, from the admitted and dropped pulses of the queue,
and formats the record when the swath-end or abandon mark leaves the ring.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle with sides 3:2, wider east-west. Its core is
inset by a margin m = 10 um on all sides. Utilization is the
standard-cell area of the synthesized, scan-inserted netlist over the core
area less the macro area,

   U = Acell / (Wcore Hcore - Amacro), with Amacro = 1,002,783 um2.

This is the figure that moves from 51% to about 55% (0.51 x 1.08) when the
final revision adds 8% of cells in the same outline, and it ignores the
macros, whose area does not change. For the base netlist U = 51%, so

   (W - 2m)(H - 2m) = Acell / 0.51 + Amacro, with W = 1.5 H.

Row 3 (section 9.2) holds two delay macros of 784.48 um and the central
column of 100 um with a 10 um halo on each side, so the core must be at
least 2 x 784.48 + 120 = 1,688.96 um wide. At 51% that core width
corresponds to a cell area of about 452,700 um2. If the first synthesis
measures less, the rows are planned again before the outline is fixed.

The outline is derived once, from the first scan-inserted netlist, and is
then frozen with the RTL. It never grows. The following table holds the
estimate from the unit cell counts and, in its last column, the values of
record.

=============================  ======================  ==================================
Figure                         Estimate                Value of record
=============================  ======================  ==================================
Acell (scan-inserted)          540,000 um2             685,397 um2
die W x H                      1,783.5 x 1,189.0 um    1,905.12 x 1,270.08 um
core Wcore x Hcore             1,763.5 x 1,169.0 um    1,884.48 x 1,247.40 um
histogram channel height h1    150 um                  152.38 um
main channel height h2         219 um                  295.36 um
U, base revision               51%                     50.8%
U, final revision              55%                     measured at its synthesis
=============================  ======================  ==================================

The values of record come from the netlist of the RTL freeze. The site
and row grid round the core up, so U stays just under 51%. The die area is
2,419,655 um2, and the floorplan script holds the die height and the two
channel heights as fixed settings from here on.

9.2 Rows
--------

The macros stand in four rows whose pins face two logic channels, so that
the logic of each memory sits at its pins. The following table lists the rows
from north to south.

==================  ===========================================  ===========  ==================
Row                 Contents, west to east                       Orientation  Pins face
==================  ===========================================  ===========  ==================
1, north edge       u_hist_ram0, column, u_hist_ram1             R0           south
histogram channel   read-modify-write lanes along the macro
                    pins, fit accumulator, solver and bank in
                    the middle
2                   u_hist_ram2, column, u_hist_ram3             MX           north
3                   u_delay_ram0, column, u_delay_ram1, back     R0           south
                    to back with row 2
main channel        pixel input and registration (west),
                    delay interface and registers (middle),
                    correction and event queue (east)
4, south edge       u_line_ram (west), south pins,               MX           north
                    u_noise_ram (east)
==================  ===========================================  ===========  ==================

The macros have 10 um halos. Rows 2 and 3 are 10 um apart. The inner edges
of the macros in rows 1 to 3 and of u_line_ram stand 60 um either side of
the core's centre line, so the gaps of all rows form one column 100 um wide.
u_noise_ram stands against the east side of the core. Measured from the
core's south edge, row 4 starts at 0, the main channel at 128.78 um, row 3
at 138.78 + h2, row 2 at 340.12 + h2, the histogram channel at 569.89 + h2,
and row 1 at Hcore - 219.77. The two channel heights therefore add up to
Hcore - 799.66 um, about 369 um for the estimate, and they are split in
proportion to the cell area of the units they hold. The areas beside the
macros at the outer ends of rows 1 and 2 (about 126 um wide) belong to the
histogram channel.

9.3 Column and pins
-------------------

The column is sized from its wires. The die-memory write bus (129 wires)
runs straight up it on Metal2 and Metal4, and so do about 70 wires that
carry the pairs to the histogram lanes and the fits back to the correction.
Metal2 and Metal4 each give about 208 tracks in 100 um, so the 200 wires
use half of the tracks and leave room for the clock and for repeaters,
which stand in the column between the rows. Metal5 is horizontal in this
kit and holds the grid over the macros, so the column is the only way
across the macro rows.

The following table places the pins. Pins on the north and south edges use
Metal2 and Metal4, and pins on the west and east edges Metal3.

==============  ========================================  ====  ===================================
Edge            Ports                                     Pins  Position
==============  ========================================  ====  ===================================
west            pixels                                    20    height of the main channel
east            events                                    67    height of the main channel
south           dmw_in, APB, scan, clocks and resets      232   between u_line_ram and u_noise_ram
                                                                (about 505 um), clocks and resets
                                                                next to the column
north           dmw_out                                   129   in the column, about 0.9 um apart
                                                                over the two layers
==============  ========================================  ====  ===================================

10 Power grid
=============

The grid serves VDD and VSS. The macros' VDDARRAY pins join VDD. The grid
has three layers.

* Metal1 rails, 0.44 um wide, follow every cell row.
* TopMetal1 straps run north-south over the whole core, VDD and VSS
  alternating, 4.0 um wide with one pair every 75.6 um (20 rows). They are
  the block's supply pins. The rails reach them through stacked vias.
* Metal5 straps run east-west over every macro row, 5.0 um wide with one
  VDD and one VSS strap every 40 um, and connect the macros' Metal4 supply
  stripes to the TopMetal1 straps above.

TopMetal2 is left to the chip. Its straps cross the block's TopMetal1 pins
and feed the block only at those crossings, at the pitch given in
*ddc_channel integration notes*, section 4. The static drop must stay
within 3% on each rail, which is the block's share of the chip's budget.

The drop in the logic channels is small. A TopMetal1 segment between two
feeds 100 um apart serves about 0.12 mA and drops microvolts, and a Metal1
rail between straps 75.6 um apart drops well under 0.1 mV. The macros draw
the largest local currents (an active histogram macro near 8 mA at the
typical corner), so the Metal5 straps over the rows and their via arrays
carry most of the drop. The TopMetal1 pitch keeps each Metal4 stripe of a
macro within 38 um of a strap. These are hand estimates, and the analysis
at the workload's activity decides.

11 Scan and clock gating
========================

Full scan has eight chains, seven on clk and one on pclk, with their ports
scan_in[7:0] and scan_out[7:0] on the south edge. Chain 7 is the pclk
chain. All flip-flops except the first stages of the synchronizers and
the unused spare flops of section 14 are on a chain, the macros are not. Scan cells replace the flip-flops before
placement, and the chains are stitched by location after global placement,
so that each chain runs through one region of the core and the lengths of
the clk chains differ by at most one cell. In shift mode scan_mode bypasses
the reset synchronizers and scan_en opens the clock gates. The macro
contents are undefined after scan test, so the noise model must be loaded
again.

Clock gates are kit cells (sg13g2_slgcp_1) behind ddc_clock_gate, with the
enable on GATE and scan_en on SCE. They gate the following groups:

* the fit accumulator and solver while no band is being fitted,
* each fit-bank entry, loaded only when its window's fit is written (the
  bank's read registers are on the free clock, since the correction reads
  the bank in every cycle),
* the event queue entries, each loaded only when an entry is written,
* the settings registers on both clocks and the working copies,
* the data registers of the write bus, which load only with a valid
  word.

A gate's clock arrives ahead of the registers it feeds by the delay of the
tree behind it, about 0.4 ns, so the enable logic is kept to one register
and a few gates.

A gated clock is high only while its source clock is high, so a register
behind a gate loads at a rising edge of clk and never between edges.
ddc_clock_gate asserts this whenever either clock changes.

12 Timing
=========

12.1 Budgets
------------

At the slow corner (1.08 V, 125 C) a clk cycle of 8.333 ns less 250 ps of
uncertainty leaves 8.083 ns, and path delays are derated by 5%. The
following table recomputes the paths that set the floorplan, with the
derate applied.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12

   * - Path
     - Estimate
     - Available
     - Slack
   * - two-port macro read to its capture register (6.62 x 1.05 + 0.25)
     - 7.20 ns
     - 8.48 ns
     - 1.28 ns
   * - 512x64 macro read to its capture register (6.48 x 1.05 + 0.25)
     - 7.05 ns
     - 8.48 ns
     - 1.43 ns
   * - 64x64 and 256x32 macro read (5.20 x 1.05 + 0.25)
     - 5.71 ns
     - 8.48 ns
     - 2.77 ns
   * - histogram loop into port B (captured word, select, increment)
     - 3.36 ns
     - 8.51 ns
     - 5.15 ns
   * - write bus, south to north register (1,200 um, four buf_4 repeaters)
     - 1.75 ns
     - 8.08 ns
     - 6.33 ns
   * - pixel pin to first register
     - 0.65 ns
     - 4.78 ns
     - 4.13 ns
   * - evt_tready pin to queue registers
     - 1.60 ns
     - 3.88 ns
     - 2.28 ns
   * - event register to pin
     - 0.85 ns
     - 3.88 ns
     - 3.03 ns
   * - write bus pin to register, register to pin
     - 0.85 ns
     - 3.48 ns
     - 2.63 ns
   * - APB pin to register, register to pin
     - 1.20 ns
     - 10.75 ns
     - 9.55 ns

The estimates for port paths count a pin buffer, up to 300 um of wire and
the register's clock to output or setup, and for evt_tready the pop logic
of the queue. The read paths gain the macros' clock offset of 0.4 ns
(section 12.3). The histogram loop loses that offset at port B but gains
the negative data setup of the macro (-0.83 ns), so it has
8.083 - 0.4 + 0.83 = 8.51 ns.
The port budgets are the clock period less the input or output delay and
the uncertainty. They count from the mean clock arrival at the port
registers, so the insertion delay neither adds to nor takes from them, and
the skew of the port registers about that mean comes out of the slack. The
APB budget is 20 - 9 - 0.25 = 10.75 ns. Outputs are driven from registers,
and each switching port has a buffer placed at its pin.

Fanout is limited to 8 on every net, clocks included, and slew and
capacitance to the Liberty limits.

12.2 Port constraints
---------------------

The following table gives the delays, drivers and loads that the
constraints place on the ports in function mode.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 12

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``pix_*``
     - clk
     - 3.3 ns
     -
     -
   * - evt_tready
     - clk
     - 4.2 ns
     -
     -
   * - evt_tvalid, evt_tdata, evt_tlast
     - clk
     -
     - 4.2 ns
     - 10 fF
   * - dmw_in_valid, dmw_in_data
     - clk
     - 4.6 ns
     -
     -
   * - dmw_out_valid, dmw_out_data
     - clk
     -
     - 4.6 ns
     - 10 fF
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - pclk
     - 9 ns
     -
     -
   * - apb_prdata, apb_pready, apb_pslverr
     - pclk
     -
     - 9 ns
     - 10 fF
   * - scan_in (shift mode)
     - clk, pclk
     - 10 ns
     -
     -
   * - scan_out (shift mode)
     - clk, pclk
     -
     - 10 ns
     - 10 fF

The minimum input and output delays are 0. All inputs, clocks and resets
included, are driven by sg13g2_buf_4. The neighbouring logic of the chip
ends in a register and a buffer placed at the block edge by the chip's
placement, and buf_4 sits in the middle of the kit's buffer range. At the
slow corner its output slope of about 1.26 ns/pF gives a transition near
0.17 ns into 94 fF, which covers the pin, its input buffer and several
hundred microns of wire. A stronger driver would flatter the input paths,
and sign-off accepts none above drive 8. The outputs carry 10 fF, which
is one register or buffer input in the receiving logic (1.5 to 3.5 fF) and
about 40 um of wire at the kit flow's 0.17 fF/um. rst_n and presetn are
asynchronous and are bounded only at their synchronizers.

12.3 Macro clock offset
-----------------------

The macros' clock pins are built to arrive 0.4 ns (at the slow corner)
before the mean of the register tree. The following table lists the macro
figures that set this offset, at a clock transition near 0.2 ns and a data
transition near 0.1 ns.

=============================================  ==================  ==================
Figure                                         Slow                Fast
=============================================  ==================  ==================
input hold, address and data pins              0.78 to 1.01 ns     0.30 to 0.38 ns
input hold, MEN, WEN and REN                   0.45 to 0.49 ns     0.20 to 0.22 ns
input setup, address and data pins             -0.90 to -0.68 ns   -0.28 to -0.20 ns
input setup, MEN, WEN and REN                  -0.15 to 0.36 ns    -0.04 to 0.17 ns
clock to output, 512x32 two-port               6.62 ns             2.42 ns
clock to output, 512x64                        6.48 ns             2.38 ns
clock to output, 64x64 and 256x32              5.20 ns             1.91 ns
register clock to output (sg13g2_dfrbp_1)      0.31 to 0.34 ns     0.15 to 0.16 ns
=============================================  ==================  ==================

A register launching into a macro input reaches the pin one clock to
output later, at least 0.30 ns at the slow corner and 0.14 ns at the fast
one after the 5% early derate. The hold windows with their 50 ps of
uncertainty end 1.06 ns and 0.43 ns after the macro clock, which leaves
deficits of 0.76 ns and 0.29 ns at a macro whose clock is balanced with the
registers. An early macro clock removes its offset from these deficits at
all macro inputs, and it adds the same amount to the read paths, whose
clock to output is the longest delay in the design.

The offset is built from clock buffers, so it shrinks with the corner to
about 0.22 ns at the fast corner. At 0.4 ns it covers most of the fast
deficit and over half of the slow one. The remainder is repaired with
delay cells on the address and data pins, whose setup times are negative,
so the repair costs no setup, and release 1.2's base carried 252 of them
(*Release 1.2: power, hold delay cells and clock skew by group*). The
capture registers behind the macro outputs set an upper bound far above
this. At the fast corner the shortest clock to output (1.91 ns, 1.81 ns
after derate) must exceed the offset by the register's hold and 50 ps,
which allows an offset of about 1.7 ns. Release 1.3's flow takes 1.0 ns,
which covers both deficits (section 16.3).

12.4 Clock-domain crossings
---------------------------

Each path between clk and pclk goes through ddc_sync or is a bundle held
stable under a synchronized request or acknowledge. These paths are bounded
with set_max_delay of 8.333 ns, one period of the faster clock, ignoring
clock latency, and their hold checks are removed. The reset inputs are
bounded in the same way at the first stages of their synchronizers. There
are no other exceptions.

12.5 Request bundle, reply and resets
-------------------------------------

An APB access reaches the clk domain as a request flag and a bundle of
direction, address and write data (request_write, request_addr and
request_wdata). The bundle is loaded at the pclk edge where the request
rises and at no other edge. Its paths into the clk domain are bounded by
the 8.333 ns of section 12.4, counted from that edge. The request passes
the two flops of its ddc_sync, so the earliest clk edge that acts on it,
the take, is the third after the request rises, at least 2 x 8.333 =
16.7 ns later. The bundle has therefore settled at least one clk period
before it is read. The noise table's side port registers the direction,
index and data at the edge after the take and works from its own
registers after that.

The bundle loads again only as the next request rises, which needs the
acknowledge low on the pclk side. In normal operation the clk side lowers
its acknowledge only after it has seen the request low, once the take and
any table write are done, so the bundle stands unchanged from request
rising until acknowledge falls.

presetn clears the request at once and leaves the bundle as it is. The
following table gives the clk edge after presetn falls at which each step
of the clk side happens, as the RTL counts them. A synchronizer first
stage that resolves late adds one clk edge to each.

=============================================================  ==================  ==========
Event                                                          clk edge            Latest
=============================================================  ==================  ==========
last take, while the request synchronizer still shows 1        2                   16.7 ns
last side-port capture of a table write, one edge later        3                   25.0 ns
pclk_in_reset high, the clk side refuses new takes             2                   16.7 ns
pclk_reset_seen high, the reset reported back                  3                   25.0 ns
=============================================================  ==================  ==========

On the pclk side the reset synchronizer releases at the second pclk edge
after presetn rises, and the synchronizer of pclk_reset_seen samples from
the third edge on, more than 40 ns after presetn fell. The clk side has
reported the reset by then, at its fourth edge (33.3 ns) at the latest with
a late synchronizer. It raises the report only at an edge where it already
refuses takes, so the last take and the last side-port capture have
happened before the pclk side can see the report. pclk_alive rises two
pclk edges after the report is sampled, and the next request and bundle
load at the edge after, at the earliest the sixth pclk edge after presetn
rises and more than 100 ns later. A write that the clk side has taken is
therefore carried out whole, and a request that presetn clears before the
first synchronizer stage has captured it is never taken (*ddc_channel
interface*, section 7.2).

The reply (reply_rdata and reply_error) crosses the other way under the
synchronized acknowledge. It is loaded at the clk edge where acknowledge
rises and at no other, and rst_n does not clear it. rst_n clears
acknowledge at once, but the pclk side's synchronized copy can still show
it high for two pclk edges, and an access that completes on it then
returns the reply that the clk side gave before the reset, read data or
PSLVERR. The next reply is loaded only after a new request has been
taken, which needs the clk domain running again.

13 RTL freeze
=============

The base revision's RTL is frozen at commit 69fbb3b, with EVENT_QUEUE_DEPTH
at 21 and the outline of section 9.1 derived from its netlist. From the
freeze on, a change to the RTL needs a reason from a timing or sign-off
report, a review finding or a failing test, and its commit names that
reason. The final revision's RTL is a separate drop in the same outline,
pins and macro placement. It is the frozen RTL with one patch applied,
final_interpolation.patch in eco/, which the build applies to a copy, so
the base files stay as they are.

Release 1.2 built the DROP_COUNT clear (section 15) as a patch to both
revisions, drop_clear.patch in eco/, and kept rtl/ and the final
revision's patch as they were at release 1.1, so that the clear could be
made in metal only on release 1.1's layers. Release 1.2.1 is a
full-layer revision. Its rtl/ carries the clear itself, and
final_interpolation.patch applies to it, so both revisions keep release
1.2's function. Release 1.2's metal-only change no longer applies to this
rtl/, and it is rebuilt from its own commit (435c3e9), whose make signoff
builds release 1.1's layers and the change.

The following table lists the changes made to the frozen RTL and their
reasons. The rows of release 1.2.1 are named by the release, whose commit
the README gives.

===============  ===============================================  ==========================================
Commit           Change                                           Reason
===============  ===============================================  ==========================================
a1d1f1d          registers at u_noise_ram's pins without reset    review finding DR-15
3444644          STATUS.SWATH_ACTIVE falls at the last pixel      failing test, +test=boundaries
release 1.2.1    DROP_COUNT clear of drop_clear.patch folded      failing test, +test=apb +change=drop_clear
                 into ddc_handshake                               on rtl/ without it (*ddc_channel
                                                                  interface*, section 6.4)
release 1.2.1    request bundle in ddc_apb_regs without reset,    review finding DR-41, a presetn in the
                 loaded only as the request rises (section        take cycle lost or corrupted the write
                 12.5)                                            (*ddc_channel interface*, sections 7.2
                                                                  and 8)
release 1.2.1    abandon of a band clears the fit-bank entries    an abandoned band matched the entries of
                 that hold its tag (section 6.3)                  the band 256 sequence numbers earlier
                                                                  (*ddc_channel interface*, section 3.3)
release 1.2.1    FRAMING_ERROR, FRAMING_ERRORS, IGNORED_STARTS    STATUS showed SWATH_ACTIVE ended by a
                 and SWATH_COUNT take the input stage's           framing error with FRAMING_ERROR still 0
                 decision at its own edge                         (*ddc_channel interface*, sections 3.3,
                                                                  6.2 and 8)
release 1.2.1    reply of the register crossing without reset,    rst_n after the acknowledge rose gave
                 loaded only as acknowledge rises (section        PRDATA 0 without PSLVERR (*ddc_channel
                 12.5)                                            interface*, sections 6.1, 7.1 and 8)
===============  ===============================================  ==========================================

14 Spare cells
==============

Both revisions carry spare cells, so that a logic change found after the
base layers are made can be built by changing metal and vias only. The
spares are the one exception to the rule that every cell serves the
function, since they serve a later change. They stand in small islands,
each a complete set of gates for a change of a few cells, on one grid over
the whole core. The rule below was fixed before any change was known and
is the same in both revisions, so the final revision's islands are those
of the base.

14.1 Island contents
--------------------

The following table lists the cells of one island. Gates come in drive 2,
the XOR in drive 1 (its only size), and the buffer also in drive 8 for a
long net or a fanout of eight.

==========  ====================  =====  ==========  ===================================
Kind        Cell                  Count  Area (um2)  Typical use
==========  ====================  =====  ==========  ===================================
inv         sg13g2_inv_2          2      7.26        invert, or repair a slow edge
buf         sg13g2_buf_2          1      9.07        isolate a load, or a new leaf
bigbuf      sg13g2_buf_8          1      23.59       drive a long or heavy net
nand        sg13g2_nand2_2        1      10.89       two-input AND with an inverter
nor         sg13g2_nor2_2         1      10.89       two-input OR with an inverter
aoi         sg13g2_a21oi_2        1      14.52       AND-OR, enable into a select
mux         sg13g2_mux2_2         1      19.96       select, hold a value with feedback
xor         sg13g2_xor2_1         1      14.52       compare, invert under control
flop        sg13g2_sdfrbp_1       1      68.95       add a register or a pipeline stage
delay       sg13g2_dlygate4sd3_1  1      16.33       hold delay in front of a macro pin
tie low     sg13g2_tielo          3      7.26        ties of the island's inputs
tie high    sg13g2_tiehi          1      7.26        free, a constant 1 for a change
==========  ====================  =====  ==========  ===================================

An island holds 11 spares of 203.2 um2 and four tie cells of 29.0 um2, in
two abutted rows of about 31 um.

14.2 Count and area
-------------------

The grid gives 78 islands, which is 858 spares and 312 tie cells. The
spares take 18,115 um2 with their ties, 1.34% of the free core area of
section 9.1, and the outline stays as it is. The following table gives the
count against each revision's logic cells.

==============  ===========  ==============
Revision        Logic cells  Spares / logic
==============  ===========  ==============
base            29,918       2.87%
final           32,714       2.62%
==============  ===========  ==============

The floorplan check holds the utilization of the netlist without the
spares to its target, 51% for the base and 55% for the final revision, and
prints the figure with the spares beside it. Both figures of each release
are given in the README.

14.3 Placement
--------------

The islands stand on a grid of pitch P = 120 um in both directions, which
gives about one island for every 17,000 um2 of free core area. Global
placement spreads the logic at one target density over all channels, so
one pitch follows the logic density everywhere. The grid's columns are
counted from the core's centre line, so one column runs up the middle of
the write bus column.

The grid's lines follow the macro rows. The core is cut at the halo edges
of the macro rows into bands, which are the channels and the macro rows
themselves, and each band of height h gets n = max(1, round(h / P)) lines,
each serving an equal share h / n of the band, with the line at the
share's middle. On each line an island is placed at every grid column.
A grid point over a macro or its halo moves along y to the nearest row of
its share that is free at that column, and is dropped where the macros
fill the share. A stretch of row on the line that no grid column crosses,
such as the strips beside the delay macros, gets one island at its middle.
Rows are cut away under the macros and their halos, so no island can
stand over a macro. An island is moved inward along its rows where it
would overhang their end, takes the row under its point and the row above,
or the row below where the row above is cut, and is dropped where it would
come within 10 um of another island.

The following table lists the islands by region.

=======================================  =====  =======
Region                                   Lines  Islands
=======================================  =====  =======
row 4 band, beside and above the RAMs    1      13
main channel                             2      30
rows 2 and 3, strips and column          4      14
histogram channel                        1      15
row 1, strips and column                 2      6
=======================================  =====  =======

The write bus column holds 10 islands, one on every line, and the strips
at the outer ends of the macro rows hold 15. The spare check also measures
the distance along x and y from each logic cell to the middle of its
nearest island, and the README gives it for each release.

The islands are inserted by their own stage after the power grid, with
their supplies joined, fixed, and the logic is placed around them by
global placement. The same rule is computed again by the spare check
(scripts/check_spares.tcl) on the final database. The check counts the
spares by kind and island, and fails on a spare or tie that is missing,
moved or resized, on an input that is not on its own island's tie, on a
flop clock that is not on the clk tree, on an output that drives anything,
and on a supply pin left open.

14.4 Ties and protection
------------------------

Every spare input except the flop's clock is tied low by a tie cell of its
own island, and a tie cell drives at most 7 inputs. The kit's fanout limit
is 8, and 7 inputs with the island's wire come to about 43 fF against the
tie's capacitance limit of 0.3 pF. A low input sets every gate's output to
a defined level, so no spare draws cross-over current. Outputs are left
open, and so is the tie-high cell's.

The gates, the ties and the tie nets are marked dont_touch, so the sizer,
the buffering steps, the tie repair and the ECO rounds leave them alone.
All spares are fixed, so detailed placement and the ECO rounds'
legalization do not move them. The flops are not marked dont_touch,
because the clock tree builder stops on a dont_touch sink. They have
nothing for the repair steps to do, since their only timed input is the
clock.

14.5 Spare flip-flops
---------------------

A spare flop's clock is on the clk tree, as a sink of its region. A
register with its clock tied off would be unclocked, which the sign-off
check of the constraints refuses. D, SCD, SCE and RESET_B are tied low,
so the flop is held in reset and Q is 0 in every mode, from power-up on.
The scan stitch leaves every spare out, so the spare flops are on no
chain, which is the one exception to section 11's rule that every flop is
on a chain. The chains, their lengths and the scan shift check are
therefore unchanged, and the floorplan check's chain trace leaves spares
out. Nothing reads a spare's output, so the four-state reset check of the
netlist is unchanged as well.

The 78 spare flops add about 1% to the 7,108 flops on the clk tree,
spread over every region, and their clock pins add about 0.3 mW to the
tree's power at the typical corner.

A change that uses a spare flop moves RESET_B to the reset of its clock
domain, or to the island's tie-high cell for a register without reset
(such as the registers at u_noise_ram's pins), and SCE to scan_en. The
flop then joins the chain of its region by one cut link, which makes that
chain one flop longer, and the chain's new length is written in the
change's record. A pclk register takes its CLK from a pclk leaf and joins
chain 7. The reset, scan_en and clock leaves already carry up to 8 loads,
so the new load either goes on a leaf with room or behind the island's
sg13g2_buf_2 as a new leaf.

14.6 Changes on spares
----------------------

A change is first made in the RTL and its netlist, and the difference is
rewritten by hand in the islands' cells. Each new gate is taken from the
nearest island to its loads. The change is then written as a change file
of cuts and connections, which the metal-only ECO stage applies to the
routed database (*ddc_channel integration notes*, section 8). The stage
reconnects pins, removes the wires of the touched nets and routes them
again on Metal1 to Metal5. It never adds, moves or resizes a cell. A cell
that the change frees keeps its inputs on driven nets, since a floating
input draws current and leaves a net without a driver, and it is recorded
as a new spare.

The result is judged by the sign-off command like any layout. Its frozen
check compares the result with the pre-ECO database, keeping the base
layers (the same cells in the same places, fill included), the pins, the
pin order and the outline, so that only metal and vias may differ. Its
equivalence check compares the result with the netlist of the changed RTL,
or with the old netlist where the change leaves the function alone. Timing,
electrical limits, antennas, DRC and LVS are judged as for any release.

A new connection runs to the nearest island and back, about 140 um for a
typical cell and up to 370 um. The wire itself costs little (187 um of
Metal2 is about 96 ohm and 32 fF), but the gate that drives the leg to the
island slows with its load. At the slow corner, with the 5% derate, the
kit's tables give up to about 0.5 ns for a NAND, NOR or AND-OR-invert
spare at the longest distance, 0.7 ns for the multiplexer and 0.85 ns for
the XOR, and about 0.2 ns for a NAND at the typical distance. A change
needs that much setup slack on its paths, or the sg13g2_buf_8 on its
longest leg. A new register in front of a macro pin must also meet the
macro's hold window of section 12.3, 0.66 ns after the register clock at
the slow corner, which a spare flop with the island's delay cell meets
and without it does not.

A rewired net can break an antenna rule again, and since a diode is a
cell, the metal-only stage can repair that only by routing, with a jump to
a higher layer near the gate.

15 DROP_COUNT clear on spares
=============================

Release 1.2 lets software clear DROP_COUNT by a write of any value
(*ddc_channel interface*, section 6.4). The clear is built into both
revisions in metal only, on the spares of section 14, over release 1.1's
base layers. Release 1.2's RTL carried it as eco/drop_clear.patch, and
from release 1.2.1 rtl/ carries it itself (section 13).

15.1 Logic of the change
------------------------

The patch sets the DROP_COUNT counter to 0 in the clk cycle in which the
handshake takes a write to word address 0x012. The clear has priority over
the increment, so a drop in the same cycle is not counted. In gates this is
one decode and one gate for each of the 16 bits, between the counter's
increment logic and its flop::

   clear       = take AND request_write AND (request_addr = 0x012)
   next[k]     = increment[k] AND NOT clear        k = 0 to 15

A synthesis of the changed RTL with the flow's own script gives 36,741
cells for the base against 36,694 at release 1.1, and 40,475 for the final
revision against 40,460. ABC maps the whole netlist afresh, so these
figures are not a list of the change's gates, and the gates are instead
written against the routed netlist. Both routed netlists already hold the
two terms of the decode, since the settings' clock-gate enables use the
first and the read multiplexer the second. The following table lists those
nets.

==========  =====================================  =============  =============
Revision    Function                               Net            Driver
==========  =====================================  =============  =============
base        NOT (take AND request_write)           _28245_        _57277_
base        NOT (request_addr = 0x012)             _19190_        _46579_
final       NOT (take AND request_write)           _30971_        _63098_
final       request_addr = 0x012                   _21220_        _51780_
==========  =====================================  =============  =============

The base joins them in a NOR. The final revision has the address match
only in true form, so a multiplexer passes it while the NAND is low and its
tied-low input otherwise. The clear goes to 12 gate inputs in the base
and 11 in the final revision, spread over five islands. That is more than
the kit's fanout limit of 8 allows on one net, so the decode drives two
sg13g2_buf_8 spares, one for the islands of each row (drop_clear_south and
drop_clear_north). Its inverse, for the NAND form below, goes through the
decode island's sg13g2_buf_2 (drop_clear_n). Note that take already
includes the pclk domain's reset state, so the decode needs no term of its
own for a write that is refused in reset.

Each bit ANDs its next state with the inverted clear in one of four forms,
which together use every gate of an island but the buffers, the flop and
the delay cell. An island thus gates four bits, and the island that holds
the decode gates three (base) or two (final).

=========  ==============================================  ==================
Form       Gates                                           Spares
=========  ==============================================  ==================
mux        S = clear, A0 = next, A1 tied low               mux
nand       NAND(next, NOT clear), then an inverter         nand, inv
nor        inverter on next, then NOR with clear           inv, nor
aoi        XOR with the tie-high inverts next, then        xor, aoi, tie-high
           A21OI with both A inputs on it and B1 = clear
=========  ==============================================  ==================

15.2 Spares by island
---------------------

Each bit goes to the nearest island with a free form, and the bits with
the least setup slack take the islands nearest to their flops. The
following table gives the spares used and left for each revision. The
decode island is spare_y00_x09, which lies 28 to 101 um from the decode's
sources in both revisions.

=========  ================  ===========================================  ========  ==============================
Revision   Island            Spares used                                  Bits      Spares left
=========  ================  ===========================================  ========  ==============================
base       spare_y00_x09     nor, bigbuf, 2 inv, buf (decode); mux,       7 to 9    flop, delay
                             nand, xor, aoi, tie-high
base       spare_y00_x10     mux, nand, 2 inv, nor, xor, aoi, tie-high    10 to 13  buf, bigbuf, flop, delay
base       spare_y01_x09     bigbuf (north clear); mux, nand, 2 inv,      0, 1,     buf, flop, delay
                             nor, xor, aoi, tie-high                      14, 15
base       spare_y01_x08     mux, nand, 2 inv, nor, xor, aoi, tie-high    2 to 5    buf, bigbuf, flop, delay
base       spare_y00_x11     mux                                          6         all but the mux
final      spare_y00_x09     mux, bigbuf, 2 inv, buf (decode); nand,      8, 9      nor, flop, delay
                             xor, aoi, tie-high
final      spare_y00_x10     mux, nand, 2 inv, nor, xor, aoi, tie-high    4 to 7    buf, bigbuf, flop, delay
final      spare_y01_x09     bigbuf (north clear); mux, nand, 2 inv,      0 to 3    buf, flop, delay
                             nor, xor, aoi, tie-high
final      spare_y01_x08     mux, nand, 2 inv, nor, xor, aoi, tie-high    12 to 15  buf, bigbuf, flop, delay
final      spare_y00_x08     mux, nand, inv                               10, 11    all but those three
=========  ================  ===========================================  ========  ==============================

The base uses 32 spares and four tie-high cells, the final revision 33
spares and four tie-high cells. No cell is added, moved or resized. The
inputs of a used spare that the change leaves alone stay on their tie cell
(the multiplexer's A1 is the constant 0 of the mux form), and a tie cell
that loses all its loads is left driving an unloaded net.

15.3 Distances and timing
-------------------------

The following tables give, for each bit, the form, the distance (sum of the
x and y offsets between cell centres) from the bit's flop and from its
increment logic to the spare that gates it, and the setup and hold slack
at the flop's D pin before the change and after it. The slack is the
flow's own timing with extracted parasitics and the 5% derates, setup at
the slow corner and hold at the worse corner, before the change on
release 1.1's routed database and after it in the trial of the change files
(runs/drop_clear_trial.rst). Section 14.6 gives up to 0.7 ns for a
multiplexer at the longest distance and 0.5 ns for one of the other gates.
The nand, nor and aoi forms put a second gate on the path, the aoi form an
XOR of up to 0.85 ns, and the increment logic now also drives the leg to
the island, so a bit can lose up to about 1.1 ns. The least slack before
the change, 1.318 ns, leaves room for that. The trial measured losses of
0.35 to 1.05 ns, the largest at the final revision's bit 11, whose
multiplexer is 236 um from its flop, which keeps 0.659 ns. A bit's new
path is only longer than the old one, and the decode's path runs through
at least five gates, so no hold repair was expected, and none was needed.

The following table is for the base.

===  ==============  =====  ======  =======  ============  ===========  ===========  ===========
Bit  Spare           Form   Flop    Logic    Setup before  Hold before  Setup after  Hold after
===  ==============  =====  ======  =======  ============  ===========  ===========  ===========
0    spare_y01_x09   nand   110 um  128 um   3.013 ns      0.288 ns     2.630 ns     0.389 ns
1    spare_y01_x09   nor    111 um  120 um   3.046 ns      0.280 ns     2.558 ns     0.394 ns
2    spare_y01_x08   nor    154 um  143 um   2.755 ns      0.297 ns     2.174 ns     0.424 ns
3    spare_y01_x08   mux    168 um  175 um   2.673 ns      0.267 ns     2.185 ns     0.403 ns
4    spare_y01_x08   aoi    175 um  165 um   2.773 ns      0.270 ns     1.944 ns     0.483 ns
5    spare_y01_x08   nand   178 um  179 um   2.706 ns      0.268 ns     2.211 ns     0.357 ns
6    spare_y00_x11   mux    178 um  186 um   2.845 ns      0.270 ns     1.942 ns     0.497 ns
7    spare_y00_x09   aoi    85 um   75 um    2.739 ns      0.260 ns     2.069 ns     0.445 ns
8    spare_y00_x09   nand   70 um   61 um    2.464 ns      0.262 ns     2.101 ns     0.347 ns
9    spare_y00_x09   mux    83 um   73 um    2.294 ns      0.273 ns     1.906 ns     0.396 ns
10   spare_y00_x10   aoi    58 um   59 um    2.125 ns      0.301 ns     1.490 ns     0.474 ns
11   spare_y00_x10   nor    70 um   65 um    1.953 ns      0.253 ns     1.565 ns     0.344 ns
12   spare_y00_x10   nand   61 um   66 um    1.737 ns      0.259 ns     1.413 ns     0.334 ns
13   spare_y00_x10   mux    44 um   55 um    1.604 ns      0.255 ns     1.250 ns     0.369 ns
14   spare_y01_x09   mux    81 um   90 um    2.993 ns      0.272 ns     2.583 ns     0.388 ns
15   spare_y01_x09   aoi    88 um   99 um    3.159 ns      0.279 ns     2.426 ns     0.462 ns
===  ==============  =====  ======  =======  ============  ===========  ===========  ===========

The following table is for the final revision.

===  ==============  =====  ======  =======  ============  ===========  ===========  ===========
Bit  Spare           Form   Flop    Logic    Setup before  Hold before  Setup after  Hold after
===  ==============  =====  ======  =======  ============  ===========  ===========  ===========
0    spare_y01_x09   aoi    104 um  114 um   2.718 ns      0.264 ns     2.006 ns     0.449 ns
1    spare_y01_x09   nor    106 um  116 um   2.418 ns      0.264 ns     1.943 ns     0.360 ns
2    spare_y01_x09   nand   100 um  110 um   2.203 ns      0.260 ns     1.847 ns     0.350 ns
3    spare_y01_x09   mux    100 um  94 um    1.996 ns      0.249 ns     1.559 ns     0.377 ns
4    spare_y00_x10   aoi    90 um   84 um    2.456 ns      0.248 ns     1.732 ns     0.443 ns
5    spare_y00_x10   nor    84 um   93 um    2.396 ns      0.248 ns     1.885 ns     0.329 ns
6    spare_y00_x10   nand   73 um   78 um    2.453 ns      0.274 ns     2.036 ns     0.375 ns
7    spare_y00_x10   mux    58 um   69 um    2.494 ns      0.275 ns     2.093 ns     0.399 ns
8    spare_y00_x09   aoi    78 um   80 um    2.233 ns      0.254 ns     1.615 ns     0.421 ns
9    spare_y00_x09   nand   81 um   80 um    2.002 ns      0.256 ns     1.624 ns     0.343 ns
10   spare_y00_x08   nand   213 um  207 um   1.938 ns      0.199 ns     1.363 ns     0.343 ns
11   spare_y00_x08   mux    236 um  229 um   1.712 ns      0.242 ns     0.659 ns     0.482 ns
12   spare_y01_x08   nand   132 um  139 um   1.436 ns      0.288 ns     0.973 ns     0.402 ns
13   spare_y01_x08   mux    156 um  145 um   1.318 ns      0.261 ns     0.745 ns     0.426 ns
14   spare_y01_x08   aoi    121 um  122 um   1.753 ns      0.213 ns     0.971 ns     0.415 ns
15   spare_y01_x08   nor    130 um  115 um   1.668 ns      0.245 ns     1.266 ns     0.353 ns
===  ==============  =====  ======  =======  ============  ===========  ===========  ===========

Each bit's new connection is a leg from its increment logic to the island
and one back to the flop, each about as long as the distances above, on
Metal2 to Metal4. The decoded clear runs from spare_y00_x09 to both
buffers, about 270 um, the south clear about 270 um and the north one about
150 um, and the inverse about 400 um (base) and 500 um (final). The
decode's two inputs gain a leg of 30 to 100 um each. The measured lengths
and slack of every touched net are in the records of the release 1.2 runs.

16 Release 1.3
==============

Release 1.3 rebuilds both revisions at every layer in release 1.2's
outline, pins, pin order and macro placement. It keeps release 1.2.1's
function and recovers clock skew, hold delay cells and power at their
causes. Its flow stands at commit d6ced72, and the flow at HEAD is
release 1.2's, which builds release 1.2.1. This section gives the figures of release 1.2 that
decided the work, the fix for each, and the figure expected.

16.1 Library set
----------------

The flow and sign-off read one library set at every corner: the kit's
reference Liberty in libs.ref, cell library revision 0.1.4, and the SRAM
macros' Liberty beside it. Each sign-off configuration names these files
in its corner and macro entries. Up to release 1.2, sign-off read the
OpenROAD flow scripts' platform copy of the cells and of two macros,
revision 0.1.3, which reads setup 0.13 ns and hold 10 ps kinder on the
same layout. On the reference Liberty release 1.2 has +0.060 ns (base)
and +0.063 ns (final) of setup at slow and +0.033 and +0.031 ns of hold
at fast, and its base misses the 64 fF capacitance limit of the noise
model's output bit 7 by 0.19 fF (*Release 1.2 timed on the kit's
reference Liberty*). Release 1.3 is held to those slacks.

16.2 Release 1.2 by class
-------------------------

Power on sign-off's workload (typical corner, function mode) is 54.59 mW
(base) and 59.55 mW (final) on the reference Liberty. The clock network
takes 70% of it, and the register clock pins alone 42%. The following table
gives the base's groups (*Release 1.2: power, hold delay cells and clock
skew by group*).

=====================================  ==========  =======
Group                                  Power       Share
=====================================  ==========  =======
register clock pins                    23.04 mW    42.2%
clock tree buffers and inverters       11.58 mW    21.2%
clock wire                             3.66 mW     6.7%
clock gates                            0.19 mW     0.3%
SRAM macros, eight                     11.19 mW    20.5%
registers, clock pins aside            2.20 mW     4.0%
combinational logic                    2.39 mW     4.4%
hold delay cells                       0.33 mW     0.6%
=====================================  ==========  =======

Of the 7,342 functional registers, 4,041 are clocked in every cycle, and
3,247 of those changed their output in fewer than 1% of the workload's
cycles. 1,745 of these hold through an enable, as multiplexers around
their own output: the line-start queue's entries (704), the copies of the
class thresholds, count floor and minimum count, the histogram's forwarded
words and the RAM read and write staging. The rest follow data that the
workload holds still, such as the high bits of positions.

The routed base holds 1,366 hold delay cells (1,234 in the final
revision), besides the 77 delay cells of the spare islands. By the
paths they serve: 819 on scan shift paths, of which 662 served only the
0.10 ns margin of the repair on global routes and would pass by up to
0.1 ns without them; 252 on SRAM inputs, most on the line buffer's and the
delay ring's data, where the macro clock's 0.4 ns lead left the slow
corner short (section 12.3); 185 on port paths, 128 of them on the write
bus's inputs, whose registers were clocked 0.36 ns after the register
mean; and 110 between functional registers, behind clock offsets of 0.4
to 0.57 ns. The register skew at slow, 0.872 ns, lies in the 799 gated
registers that were tapped above the regional roots, and the fit bank's
entries' register leaves ran up to 879 um.

16.3 Fixes
----------

Each class is fixed at its cause, as the following list gives, with the
figure expected at sign-off.

* Enabled registers that hold. Synthesis gives every group of at least
  eight registers that share one enable a clock gate (sg13g2_slgcp_1, the
  cell of the RTL's own gates) in place of their hold multiplexers, with
  its test enable on scan_en. On release 1.3's RTL this moves 1,898
  registers behind 51 new gates and lowers the utilization of the frozen
  outline from 51.0% to 48.6% (base) and from 54.9% to 52.6% (final).
  The register clock pins and the tree below those gates then switch only
  when the enable is set. About 1,745 clock pins at some 3.1 uW and their
  share of the tree are expected to save 6 to 8 mW, which brings the base
  to about 47 mW and the final revision to about 52 mW. The targets are
  10% below release 1.2's signed-off figures, 48.8 and 53.2 mW, which are
  stricter than 10% below its figures on the reference Liberty (49.1 and
  53.6 mW). At the low end of the estimate the final revision would miss
  its target by about 0.4 mW.
* Macro inputs. The macro clock leads the register mean by 1.0 ns at slow
  instead of 0.4 ns, which covers the hold deficit of the address and data
  pins at both corners with room for launching registers clocked early
  (section 12.3). Almost no delay cell is expected on SRAM inputs.
* Shift paths. The repair on global routes keeps its 0.10 ns margin for
  function paths, with scan_en held low, and then repairs the shift paths
  to 0.05 ns, the tree step's margin. Their wires are the short ones that
  the stitch by location gives, and change little in detailed routing.
  The chain order stays as it is: the shift cells came from the margin and
  from the gated registers' clock offsets, not from the order.
* Write bus inputs. Its input stage's gate is balanced to 0.25 ns ahead
  of the register mean, inside the port skew limit of 0.5 ns, so that its
  input hold at the port, whose earliest delay is zero, needs no cell.
* Clock skew. A gate whose registers lie in more than one region, or
  further apart than 300 um, is cloned for each 300 um square of its
  registers in a region. Each gate gets a buffer of its own, which stands
  at its tap and drives the wire to the gate, so that the tap carries one
  small pin and the registers below the tap keep the arrival that the tree
  builder balanced. Taps are sought within 150 um first. After the taps, a
  gate whose registers still miss their target by more than 50 ps is
  tapped again anywhere in its region if late, or given delay buffers at
  its clock pin if early, in three rounds. The register skew at slow is
  expected at about 0.5 ns, and no register leaf over about 300 um.
* Hold repair on global routes. With the gates cloned and tapped directly
  on the tree, the repair on global routes once stalled in the router's
  incremental update (*Clock gates near their registers*, section 2). It
  is kept where it was and watched for the stall.

Delay cells are expected at under half of release 1.2's. The enables of
the new gates are timed to the gates' clock pins, about 0.4 ns ahead of
their registers', so their paths lose that much setup against the
multiplexers that they replace. Setup and hold are held to release 1.2's
figures on the reference Liberty (section 16.1).

16.4 Second attempt
-------------------

The first whole run of these fixes (*Release 1.3: clock tree and power
trial*, run H) showed four faults in them, and the release run carries a
fix for each.

* The shift paths took the function margin after all. Holding scan_en
  low leaves the scan flops' hold checks at SCD in place, so the repair
  on global routes gave them the 0.10 ns margin: 1,141 delay cells in the
  base, and about 1,000 in the final revision, whose global routing then
  stopped on congestion. The function-margin repair now runs with a hold
  false path to every SCD pin, which is removed before the shift paths'
  repair to 0.05 ns. On run H's final tree this repair gave 140 delay
  cells and the shift repair none, and global routing ended without
  overflow.
* The tree's power rose by 6.7 mW, 1.5 mW of it in 144 sg13g2_buf_8
  cells that delay early gates. Those chains are now built of
  sg13g2_buf_2, each driving only the next. The gates' own sg13g2_buf_4 buffers (4.3 mW with their wires)
  stay, since without them the gates loaded the tree's taps and moved the
  registers below them by up to 0.37 ns.
* The gates were balanced on placement estimates only, and on global
  routes some came out early by up to 0.73 ns. Both revisions now balance
  the regions and then each gate again on global routes: an early gate
  gets delay buffers at its clock pin, in a short and a full round. A
  late gate is reported and left. On run H's final tree, the 367 gates
  then lay between 0.05 ns early and 0.30 ns late.
* In the base, a clock gate's enable read -0.718 ns after detailed
  routing, and the ECO rounds, which repaired setup to 0.05 ns on their
  estimate, left the worst enable at -0.039 ns at sign-off. Both revisions' rounds now
  repair setup to 0.30 ns, as the final revision's did since release 1.0
  for the same gap, and hold to 0.045 ns in place of 0.03, since release
  1.2's hold of +0.0331 and +0.0312 ns came from 0.03 and release 1.3 may
  not fall below it.

The register skew is expected at about 0.6 ns, the delay cells at about
700 in each revision, and the power at about 50 mW in the base.

16.5 Third attempt
------------------

The second attempt's run (*Release 1.3: clock tree and power trial*,
section 8) missed setup in the base on the same clock gate enable as run
H, and the final revision's first ECO round did not finish routing inside
its session. The trials beside it (section 9 there) decide three changes
for the next run.

* Leaf buffers sized to their load. The tree builder gives every leaf an
  sg13g2_buf_8. A leaf whose loads are at most eight registers within
  120 um gets sg13g2_buf_4 before the regions and gates are balanced. On
  run H's placement this changed 237 leaves, and the base came out at
  50.37 mW against the second attempt's 53.24 mW, with 415 delay cells
  after the tree step against 672 and a register skew of 0.749 ns.
* Slow outputs near setup misses. The ECO rounds resize drivers on a
  failing path, and a resized driver's nets lose their extracted
  parasitics, so the resizer then reads the path as met. Before any
  repair, each round now takes every gate on a path within 1.0 ns of
  setup slack on the extracted wires whose output slew is over 0.80 ns,
  and gives it its next size, or an sg13g2_buf_8 beside its output where
  it has none. On the second attempt's routed base this buffered the fit
  solver's enable gate and turned -0.115 ns into +0.309 ns. A path that
  still meets setup is taken too, since a round on run L's routed base
  began at +0.337 ns and ended at -0.030 ns behind the same gate; most of
  the gates that the window takes drive clock gate enables.
* Macro inputs held to a margin. The driver of an SRAM input whose slew
  is over 0.50 ns, against the macros' limit of about 0.6 ns, gets its
  next size in each ECO round, since sign-off read one input at
  0.646 ns where the last round had not looked again.

The gates' balance on global routes stays, since run L took 351 delay
buffers for it where the second attempt took 650. Two causes are left
open for the run after: the 57 gates that stand on the trunk, whose
registers the regions' delay buffers do not move, and the capture
registers that an ECO round moves beside a macro pin, which lengthen
their scan neighbours' nets (noise_wdata[4] then drove A_DIN[4] at
0.646 ns in run L).

16.6 Fourth attempt
-------------------

The third attempt's run (*Release 1.3: clock tree and power trial*,
section 10) took both revisions to GDS. The base stopped at its own
four-state reset check, and the final revision failed sign-off's setup
check by 0.347 ns, with every other check passing. Its trials decide the
changes for the next run.

* scan_out gated in both revisions. The base's chain 0 ended on a pixel
  path register, and scan_out[0] stayed unknown in the four-state reset
  check of the final netlist (DR-27). The AND gates with scan_en before
  the scan_out buffers, which the final revision has had since release
  1.0, now stand in the base too, so that scan_out holds 0 in function
  mode as the RTL's tie cells say. On the base's placement of the same
  RTL the check passed with the same chains.
* Scan neighbours of a moved register. Where an ECO round moves a capture
  register beside a macro pin, the driver of each of its input nets that
  also drives an SRAM input gets its next size in the same round. The
  base trial then sized noise_wdata[4] with the move of noise_rdata[14]
  and passed sign-off, electrical check included.
* Slow outputs sized to the limit. A gate on a path within the ECO
  window whose output slew is over 0.80 ns takes larger sizes until its
  slew on the extracted wire is under that figure, and the buffer beside
  its output where its largest size leaves it over. In the final trial
  this read -0.333 ns after the second round, against -0.347 ns.

The trial's split of nets over the fanout limit after antenna repair is
not taken: sign-off's fanout check leaves antenna diode pins out, and
passed the final revision's electrical check with 12 and 9 on two such
nets, while the split cost every round a second routing pass.

The final revision's setup miss is the gap between placement estimates
and the routed wires: after its first round, the extracted wires read
-0.704 ns and placement estimates of the same database +0.377 ns, on
weak gates that drive long wires of the western strip and the cloned
gates' enables. Two ECO rounds closed part of it (-1.351, -0.704 and
-0.347 ns), and a third round in the trial lost 0.19 ns and left a
short. The ECO rounds time a net that they change by the Liberty's wire
load model alone (EST-0027), and the flow's wire RC reads the routed wires' capacitance
about 1.3 times low on the worst paths (*Release 1.3: clock tree and
power trial*, section 10), so the repairs before routing and in the
rounds both leave the final revision's long nets short of drive. The
final revision's wire length also grew to 3.59 m against release 1.2's
3.12 m, and its clock wire draws 8.22 mW against 4.01 mW. The next run
needs wire estimates that follow the routed wires, in the stages before
routing and for the nets that an ECO round changes.
