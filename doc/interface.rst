=====================
ddc_channel interface
=====================

1 Overview
==========

The ddc_channel block receives test and reference pixel pairs on a
valid-only input that is never stalled, and sends defect events and one
record per swath on a 64-bit AXI4-Stream master port. Settings, status and
the noise model are reached through an APB slave on its own clock. A
128-bit die-memory write bus passes through the block unchanged. This
document specifies what is seen at the ports and registers. The arithmetic
that decides which pixels are defects (registration, fit, correction and
noise-model index) is specified bit by bit in *ddc_channel design
specification*, section 6.

All pixel, event and write-bus ports are sampled or driven on the rising
edge of clk. Edges of clk are counted by number. A pixel is sampled at edge
n when pix_valid is 1 at that edge.

2 Ports
=======

The following table lists every port of ddc_channel.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - pixel clock, up to 120 MHz
   * - rst_n
     - in
     - 1
     - async
     - reset of the clk domain, active low
   * - pclk
     - in
     - 1
     -
     - APB clock, up to 50 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - reset of the pclk domain, active low
   * - pix_valid
     - in
     - 1
     - clk
     - pixel pair valid
   * - pix_test
     - in
     - 8
     - clk
     - test pixel
   * - pix_ref
     - in
     - 8
     - clk
     - reference pixel, aligned to the whole pixel
   * - pix_line_start
     - in
     - 1
     - clk
     - first pixel of a line (x = 0)
   * - pix_swath_start
     - in
     - 1
     - clk
     - first pixel of a swath, read only with pix_line_start
   * - pix_swath_end
     - in
     - 1
     - clk
     - last pixel of a swath
   * - evt_tvalid
     - out
     - 1
     - clk
     - AXI4-Stream TVALID
   * - evt_tready
     - in
     - 1
     - clk
     - AXI4-Stream TREADY
   * - evt_tdata
     - out
     - 64
     - clk
     - AXI4-Stream TDATA, event word or swath-end record
   * - evt_tlast
     - out
     - 1
     - clk
     - AXI4-Stream TLAST, 1 on a swath-end record
   * - dmw_in_valid
     - in
     - 1
     - clk
     - die-memory write bus word valid
   * - dmw_in_data
     - in
     - 128
     - clk
     - die-memory write bus data
   * - dmw_out_valid
     - out
     - 1
     - clk
     - dmw_in_valid delayed by two edges
   * - dmw_out_data
     - out
     - 128
     - clk
     - dmw_in_data delayed by two edges
   * - apb_psel
     - in
     - 1
     - pclk
     - APB PSEL
   * - apb_penable
     - in
     - 1
     - pclk
     - APB PENABLE
   * - apb_pwrite
     - in
     - 1
     - pclk
     - APB PWRITE
   * - apb_paddr
     - in
     - 12
     - pclk
     - APB PADDR, byte address
   * - apb_pwdata
     - in
     - 32
     - pclk
     - APB PWDATA
   * - apb_prdata
     - out
     - 32
     - pclk
     - APB PRDATA
   * - apb_pready
     - out
     - 1
     - pclk
     - APB PREADY
   * - apb_pslverr
     - out
     - 1
     - pclk
     - APB PSLVERR
   * - scan_mode
     - in
     - 1
     - static
     - 1 during scan test, 0 in function
   * - scan_en
     - in
     - 1
     - clk, pclk
     - scan shift enable, 0 in function
   * - scan_in
     - in
     - 8
     - clk, pclk
     - scan chain inputs, chain 7 on pclk
   * - scan_out
     - out
     - 8
     - clk, pclk
     - scan chain outputs, chain 7 on pclk

clk may run at any rate up to 120 MHz and pclk at any rate up to 50 MHz,
with no relation between the two. The bound of 16 wait states in section
6.1 and the pclk-cycle figures of section 7.1 hold at 120 and 50 MHz.

3 Pixel input
=============

3.1 Lines and swaths
--------------------

A line is 256 consecutive cycles with pix_valid at 1. Its first pixel
carries pix_line_start = 1 and has x = 0, and its last pixel has x = 255.
A swath begins with a pixel that carries pix_valid, pix_line_start and
pix_swath_start at 1. It ends with pix_swath_end = 1 on pixel x = 255 of a
line whose number modulo 8 is 7, so a swath is a whole number of bands of
8 lines. Between the lines of a swath up to 16 idle cycles (pix_valid = 0)
are allowed. Between swaths any number of idle cycles is allowed, including
none. The markers are read only on cycles with pix_valid = 1, and
pix_swath_start is read only together with pix_line_start. Without
pix_line_start it is ignored and neither counted nor an error.

Outside an accepted swath, pixels and markers are ignored except a swath
start. The input is not stalled.

The block numbers positions as follows.

==============  ======  ================================================================
Number          Bits    Definition
==============  ======  ================================================================
x               8       pixel within the line, 0 to 255
line            12      line within the swath, 0 for the first, wraps at 4,096
band            9       line divided by 8
swath number    8       accepted swaths since rst_n, 0 for the first, wraps at 256
==============  ======  ================================================================

3.2 Swath start acceptance
--------------------------

A swath start at edge e is accepted when all of the following hold:

* ENABLE is 1 in the clk domain and the pclk domain is out of reset,
* no swath is active,
* BUSY has fallen since the last framing error,
* no histogram clear is pending or running on either histogram pair,
* no read-back is pending or running on the pair that the swath's first
  band will use,
* pix_swath_end is 0 on the same pixel.

A start that is not accepted is ignored and counted in IGNORED_STARTS, and
the pixels of its line are ignored. A start while a swath is active is also
a framing error of that swath (section 3.3).

The histogram pairs alternate from band to band, across swath boundaries
and across abandoned bands. The following table gives the edges at which a
clear or read-back is pending or running. STATUS.READY is 1 when none is.
A read carried out at edge c shows READY as of edge c or edge c + 1.

=====================================  =========================================================
Cause                                  Edges
=====================================  =========================================================
clear after rst_n, both pairs          r = 2 to 513, where r = 0 is the first edge with rst_n
                                       high, so the first start that can be accepted is at
                                       r = 514
read-back after a band's last pixel    n_last + 1 to n_last + 522, on the band's pair
at edge n_last
clear after a framing error at edge    n_err + 1 to n_err + 522, on the pair of the band in
n_err inside a band                    progress
=====================================  =========================================================

A swath that follows the previous one without an idle cycle is accepted,
because its first band uses the other pair.

After a framing error at edge n_err, BUSY stays at 1 until the abandon
record has been offered at edge n_err + 3,095, so the first start that can
be accepted is at n_err + 3,096. This holds for every kind of framing error,
including an error between bands that clears nothing, and READY does not
show it. An earlier swath could overwrite the fits and fit settings still
in use for the last complete band before the error. The pixels of that
band would then give no events, and no status bit would show the loss.

3.3 Framing errors
------------------

Inside an active swath the block checks the framing at each edge. The
following table lists the framing errors and where each is detected.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Case
     - Condition
     - Detected at
   * - a
     - short line, pix_valid = 0 while a line is in progress
     - the edge where x would be 1 to 255
   * - b
     - line start less than 256 cycles after the previous one,
       pix_line_start = 1 while a line is in progress
     - that edge, with the start also counted in IGNORED_STARTS if
       pix_swath_start is 1
   * - c
     - stray pixel or long line, pix_valid = 1 with pix_line_start = 0
       between lines
     - that edge
   * - d
     - a 17th consecutive idle cycle between lines
     - that edge
   * - e
     - pix_swath_end on any pixel other than x = 255 of a line whose number
       modulo 8 is 7
     - that edge
   * - f
     - swath start between lines of the active swath
     - that edge, with the start counted in IGNORED_STARTS

A framing error abandons the swath at the edge n_err where it is detected.
The pixel of that edge and everything after it are not used. The following
happens:

* STATUS.FRAMING_ERROR is set and FRAMING_ERRORS counts one,
* bands completed before the error keep their fits, and their pixels give
  events as usual,
* the band in progress, if one has begun, gets no fit, its pixels give no
  events, and its histogram pair is cleared without a fit,
* the swath's record, with ABANDONED = 1, is offered at edge n_err + 3,095,
* swath starts up to and including that edge are ignored and counted
  (section 3.2).

A band begins with its first used pixel, which is x = 0 of a line whose
number modulo 8 is 0. An error between two bands, or on the first pixel of
a band, clears nothing.

4 Events and records
====================

4.1 Event word
--------------

A pixel is reported when its residual leaves the limits of the noise model.
The event word has evt_tlast = 0 and the following layout.

=======  =================  =========================================================
Bits     Field              Content
=======  =================  =========================================================
63:62    type               01
61:54    swath              swath number
53:42    line               line within the swath
41:34    x                  pixel within the line
33:25    residual           test pixel minus corrected reference, two's complement
24:17    corrected          corrected reference gray level
16:14    class              contrast class of the pixel's window
13:0     reserved           0
=======  =================  =========================================================

4.2 Swath-end record
--------------------

Each accepted swath is closed by one record, which has evt_tlast = 1 and
the following layout.

=======  =================  =========================================================
Bits     Field              Content
=======  =================  =========================================================
63:62    type               10
61:54    swath              swath number
53:42    lines              lines of the swath whose pixel x = 255 was used, modulo
                            4,096
41:26    admitted           events of the swath admitted to the queue, saturating at
                            65,535
25:10    dropped            events of the swath dropped, saturating at 65,535
9        abandoned          1 if the swath ended with a framing error
8:0      reserved           0
=======  =================  =========================================================

4.3 AXI4-Stream behaviour
-------------------------

The port follows AXI4-Stream with TVALID, TREADY, TDATA and TLAST only. All
8 bytes of a transfer are valid. A packet is the events of one swath
followed by its record, which carries TLAST. evt_tvalid is 1 whenever the
queue holds an entry, and it does not wait for evt_tready. The head entry
is on evt_tdata and evt_tlast and stays there until it is transferred at an
edge with evt_tvalid and evt_tready both 1. evt_tdata and evt_tlast carry
no meaning while evt_tvalid is 0.

4.4 Latency
-----------

The latency L is 3,096 edges. The event of the pixel sampled at edge n is
offered to the queue at edge n + L - 1, is on the port from just after
that edge, and is transferred at edge n + L if the queue was empty and
evt_tready is 1. Idle cycles do not change L, and it is the same in both
revisions.

The record of a swath that ends normally is offered at edge n_end + L,
where n_end is the edge of its last pixel, one edge after the event of that
pixel. The record of an abandoned swath is offered at edge n_err + L - 1.
An entry offered at edge e can be transferred at edge e + 1 at the
earliest, and later when entries are ahead of it or evt_tready is 0.

4.5 Queue admission
-------------------

The queue holds EVENT_QUEUE_DEPTH entries, a parameter of ddc_channel
between 8 and 24. At one edge at most one record and one event are
offered. With count the number of entries held just before the edge and
free = EVENT_QUEUE_DEPTH - count, the rules are:

1. The record is admitted if free >= 1. Otherwise it is lost and
   STATUS.RECORD_LOST is set.
2. The event is admitted if free, less 1 when the record was admitted, is
   at least 3. Otherwise it is dropped and counted for its swath and in
   DROP_COUNT.
3. When both are admitted, the record is placed ahead of the event.

An entry that leaves at the same edge frees no room for that edge's offers.
Admitted events are counted for their swath and in EVENT_COUNT.

4.6 Backpressure
----------------

Events never fill the last two entries, so while evt_tready is 0 the queue
keeps EVENT_QUEUE_DEPTH - 2 events and drops later ones until an entry
leaves. A record is lost only when it finds the queue full, which takes two
records admitted after the queue held EVENT_QUEUE_DEPTH - 2 entries with no
entry leaving in between. The records of swaths that end normally are at
least 2,048 cycles apart, one band, because a swath covers at least 8 lines
of 256 pixels. A framing error shortens this. An abandoned swath's record
can follow the previous record in the next cycle, and a third record then
comes at least 525 cycles after the first, because of the clear. The
following table gives the longest run of consecutive cycles with
evt_tready = 0 that keeps every record.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Swaths
     - Entries held when evt_tready falls
     - Longest stall
   * - all end normally
     - at most EVENT_QUEUE_DEPTH - 2
     - 4,095 cycles
   * - all end normally
     - at most EVENT_QUEUE_DEPTH - 3
     - 4,096 cycles
   * - some end with a framing error
     - at most EVENT_QUEUE_DEPTH - 2
     - 524 cycles

The queue holds at most EVENT_QUEUE_DEPTH - 2 entries unless a record
admitted during an earlier stall is still waiting. It holds at most
EVENT_QUEUE_DEPTH - 3 entries after three cycles with evt_tready = 1 in
which no record was offered. In the first row the first record of the stall
can arrive at its first edge and the third record 4,096 cycles later, so an
entry must leave at an earlier edge. In the second row an event can take
entry EVENT_QUEUE_DEPTH - 2 at the first edge, so the third record, offered
4,097 cycles later, finds the queue full.

5 Die-memory write bus
======================

The bus passes through two registers on clk and is not otherwise
processed. A word sampled on dmw_in_data with dmw_in_valid = 1 at edge e is
on dmw_out_data with dmw_out_valid = 1 from just after edge e + 1, so the
receiving logic samples it at edge e + 2. dmw_out_valid follows
dmw_in_valid with the same delay. The data registers load only with a
valid word, so dmw_out_data holds the last valid word and is undefined
after reset until the first one. Words sampled while the clk
domain is in reset are lost.

6 Registers
===========

6.1 Transfers
-------------

The APB slave follows the APB protocol with PREADY and PSLVERR, without
PSTRB and PPROT. Addresses are byte addresses of 32-bit registers. Reads of
the settings registers and accesses to addresses that are refused at once
complete without wait states, with apb_pready at 1 in the first access
cycle. Every other access is carried to the clk domain through a
four-phase handshake and completes after at most 16 wait states. A settings
write completes only after the clk-domain shadow has taken it, and a
DROP_COUNT write only after the counter has been cleared. A refused access
ends with apb_pslverr = 1 and read data 0, and changes nothing. pclk may
stop while no transfer is in progress, and the clk domain runs on.

6.2 Register map
----------------

The following table lists the registers. Reset values apply after either
reset, as described in section 7. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 10 44

   * - Address
     - Register
     - Access
     - Reset
     - Wait states
   * - 0x000
     - CTRL
     - RW
     - 0
     - none on read, handshake on write
   * - 0x004
     - SHIFT
     - RW
     - 0
     - none on read, handshake on write
   * - 0x008
     - FIT
     - RW
     - 0
     - none on read, handshake on write
   * - 0x00C + 4 i, i = 0 to 6
     - CLASS_THRESHOLDi
     - RW
     - 0
     - none on read, handshake on write
   * - 0x040
     - STATUS
     - RO, W1C
     - 0
     - handshake
   * - 0x044
     - EVENT_COUNT
     - RO
     - 0
     - handshake
   * - 0x048
     - DROP_COUNT
     - RO, write clears
     - 0
     - handshake
   * - 0x04C
     - IGNORED_STARTS
     - RO
     - 0
     - handshake
   * - 0x050
     - FRAMING_ERRORS
     - RO
     - 0
     - handshake
   * - 0x054
     - SWATH_COUNT
     - RO
     - 0
     - handshake
   * - 0x400 + 4 i, i = 0 to 255
     - NOISE_TABLE[i]
     - RW
     - none
     - handshake

Writes to the counters complete with the usual wait states and without
PSLVERR. A write to DROP_COUNT clears it (section 6.4), and writes to the
other counters change nothing. The fields of each register are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 10 22 48

   * - Register
     - Bits
     - Field
     - Meaning
   * - CTRL
     - 0
     - ENABLE
     - 1 lets swath starts be accepted and refuses NOISE_TABLE accesses
   * - SHIFT
     - 3:0
     - DX
     - horizontal shift of the reference, sixteenths of a pixel
   * - SHIFT
     - 7:4
     - DY
     - vertical shift of the reference, sixteenths of a pixel
   * - FIT
     - 7:0
     - COUNT_FLOOR
     - a bin takes part in the fit only with a count above this
   * - FIT
     - 24:16
     - MIN_COUNT
     - a window with fewer used pixels is degenerate
   * - CLASS_THRESHOLDi
     - 15:0
     - THRESHOLD
     - a window's class counts this threshold when the window's variance
       is at or above it
   * - STATUS
     - 0
     - READY
     - no histogram clear or read-back pending or running
   * - STATUS
     - 1
     - BUSY
     - from an accepted swath start until the record of the last swath has
       been offered with no swath active
   * - STATUS
     - 2
     - SWATH_ACTIVE
     - from an accepted swath start until its last pixel or framing error
   * - STATUS
     - 8
     - FRAMING_ERROR
     - sticky, a framing error occurred, write 1 to clear
   * - STATUS
     - 9
     - RECORD_LOST
     - sticky, a record found the queue full, write 1 to clear
   * - STATUS
     - 10
     - LATE_FIT
     - sticky, a fit was written for the band being corrected, write 1 to
       clear
   * - EVENT_COUNT
     - 15:0
     - COUNT
     - events admitted since rst_n, saturating at 65,535
   * - DROP_COUNT
     - 15:0
     - COUNT
     - events dropped since rst_n or the last write, saturating at 65,535
   * - IGNORED_STARTS
     - 15:0
     - COUNT
     - swath starts not accepted since rst_n, saturating at 65,535
   * - FRAMING_ERRORS
     - 15:0
     - COUNT
     - framing errors since rst_n, saturating at 65,535
   * - SWATH_COUNT
     - 15:0
     - COUNT
     - swaths accepted since rst_n, saturating at 65,535
   * - NOISE_TABLE[i]
     - 7:0
     - UPPER
     - upper residual limit for index i
   * - NOISE_TABLE[i]
     - 15:8
     - LOWER
     - lower residual limit for index i, as a magnitude
   * - NOISE_TABLE[i]
     - 31:16
     -
     - stored and read back, not used

How a pixel selects its NOISE_TABLE entry is specified in the design
specification, section 6.5. DROP_COUNT is cleared by rst_n or a write, the
other counters only by rst_n, and the sticky bits by rst_n or a write of 1.
STATUS is read as it stands in the clk domain when the access is carried out
there. The settings registers read back the value of the clk-domain shadow.

6.3 Refusals
------------

The following table lists every access that ends with apb_pslverr = 1.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Access
     - Refused when
     - Wait states
   * - any address outside the map, or apb_paddr[1:0] other than 0
     - always
     - none
   * - write to a settings register
     - the clk domain is in reset
     - two
   * - STATUS or counter access
     - the clk domain is in reset
     - two
   * - NOISE_TABLE read or write
     - the clk domain is in reset, ENABLE is 1, or BUSY is 1
     - two in reset, else handshake

6.4 DROP_COUNT clear
--------------------

From release 1.2 a write of any value to DROP_COUNT sets the counter to 0.
The write completes like any other counter access and changes no other
register. The counter is cleared at edge c, the clk edge where the access
is carried out in the clk domain, which lies between the write's setup
phase and its last access cycle. From then on it counts only the drops
after edge c. A drop at edge c itself is not counted, because the clear
wins. The following table gives the counter after edge c + 1 for a single
drop near edge c.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Drop at edge
     - DROP_COUNT after edge c + 1
   * - c - 1
     - 0
   * - c
     - 0
   * - c + 1
     - 1

The dropped field of the swath-end record (section 4.2) counts every drop of
its swath and is not cleared. A write while the clk domain is in reset is
refused as in section 6.3. Releases 1.0 and 1.1 complete the write in the
same way and leave the counter unchanged.

7 Resets
========

7.1 rst_n alone
---------------

rst_n resets the clk domain. From rst_n falling up to and including the
second edge of clk with rst_n high, the clk domain is in reset and the
following holds:

* pixel inputs are ignored,
* evt_tvalid and dmw_out_valid are 0 and the queue is empty,
* events, records, fits and histogram counts in flight are lost,
* the counters, the sticky status bits and the swath and band numbers
  return to 0,
* the clk-domain shadow settings return to 0, and the settings registers on
  APB read 0 with it, so software must write them again,
* the noise model is kept, also when rst_n falls during a look-up, and
  only an entry whose write is waiting may or may not be written
  (section 8).

After the release both histogram pairs are cleared, and the first swath
start can be accepted at r = 514 (section 3.2). A swath start needs ENABLE
to be written again first.

On APB, the pclk domain sees the clk domain in reset at most 4 pclk cycles
after rst_n falls and sees it running again at most 16 pclk cycles after
rst_n rises. In between, accesses that need the clk domain end with
PSLVERR after two wait states, and settings registers read 0. An access
that is waiting on the clk domain when rst_n falls ends with PSLVERR, or,
if its reply was already on its way to pclk, completes with that reply
(its read data or PSLVERR) within 4 pclk cycles of the fall, because rst_n
does not clear it. An access started 16 or more pclk cycles after rst_n
rises completes normally, and an access started earlier either completes
normally or ends with PSLVERR. A settings write in progress while rst_n is
low, or within 16 pclk cycles after it rises, leaves its register at 0 or
at the written value, even when it completes normally.
Software can poll STATUS until it answers without PSLVERR.

7.2 presetn alone
-----------------

presetn resets the pclk domain. While presetn is low and during the two
pclk edges of its synchronizer release, apb_pready is 0 and no transfer
completes, and the settings registers return to 0. The clk domain holds
its shadow settings at 0 from at most 4 clk cycles after presetn falls
until the pclk domain runs again. ENABLE is therefore 0 and swath starts
are ignored and counted. A swath that is active continues with its working
settings, and its events and record are sent as usual. presetn itself does
not change the counters, status, the noise model, the queue or the write
bus.

An access that is carried to the clk domain (section 6.1) keeps its
direction, address and write data in pclk registers that presetn does not
reset. presetn clears only the request and the other pclk-side state, so an
access that presetn cuts short is carried out in the clk domain either
whole or not at all. The following table gives the outcome by the time at
which presetn falls.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - presetn falls
     - Outcome of the access
   * - before the clk domain's request synchronizer has captured the
       request
     - not carried out, and its target is unchanged
   * - after the synchronizer has captured the request, up to and
       including the clk cycle that ends at edge c (section 6.4)
     - carried out whole at edge c, with the written data
   * - after edge c, while a NOISE_TABLE write is in progress
     - the entry is written whole with the written data

Edge c is the clk edge at which the clk domain carries out the access, as
section 6.4 defines it for DROP_COUNT. It follows from the request's timing
alone, not from the address. A captured request is carried out no later
than the third clk edge after presetn falls. A write that is carried out in
this way acts as in section 6, so a DROP_COUNT write clears the counter, a
STATUS write clears the sticky bits written with 1, and a NOISE_TABLE write
stores the whole word. A settings write reaches the shadow, which is then
held at 0 as above. The access that presetn cuts short gets no response,
and its reply is never returned to a later access. The pclk domain starts
its next request only after the clk domain has reported the reset with its
acknowledge low, so the cut access has ended in the clk domain before the
next one is carried out there. Software cannot tell from the bus whether a
cut write was carried out, and must read its target back or write it again.

A transfer whose setup phase is in the first pclk cycle after presetn rises
completes normally within 16 wait states.

8 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - NOISE_TABLE write and a noise-model look-up of the correction
     - cannot meet, since table accesses are refused while BUSY or ENABLE
       is 1
   * - NOISE_TABLE write waiting when rst_n falls
     - ends with PSLVERR, and the entry may or may not have been written
   * - APB access while either domain is in reset
     - as in section 7
   * - settings write and a swath start
     - a start sampled after the write's last access cycle uses the new
       value, a start sampled before the write's setup phase uses the old
       one, and a start in between may use either, so the order is free
       for software, which waits for PREADY
   * - swath start while a clear is pending or running on either pair, or
       a read-back on the pair that its first band will use
     - ignored and counted in IGNORED_STARTS
   * - swath start after a framing error, up to and including the edge
       where the abandon record is offered
     - ignored and counted in IGNORED_STARTS
   * - swath start with pix_swath_end on the same pixel
     - ignored and counted in IGNORED_STARTS
   * - swath start while a swath is active
     - framing error of the active swath, start ignored and counted
   * - record and event offered at one edge
     - happens only when a swath follows the previous one without an idle
       cycle and the first pixel of the new swath is an event. The record
       goes ahead, and the event is admitted only if 3 entries stay free
       after it. With an empty queue and evt_tready = 1 the record is
       transferred at n_end + L + 1 and the event one edge later, at
       L + 1 after its pixel. Events that follow in consecutive cycles stay
       one edge late until the queue empties.
   * - entry leaving and entries offered at one edge
     - the leaving entry frees no room for that edge's offers
   * - event offered to a queue with fewer than 3 free entries
     - dropped, counted for its swath and in DROP_COUNT
   * - record offered to a full queue
     - lost, STATUS.RECORD_LOST set
   * - write of 1 to a sticky bit and the event that sets it at one clk edge
     - the bit stays set
   * - DROP_COUNT write and a drop at the clk edge where the write is
       carried out
     - the drop is not counted and DROP_COUNT is 0 after that edge
       (section 6.4)
   * - write carried to the clk domain and presetn falling, also during a
       NOISE_TABLE write
     - the write is carried out whole if the clk domain's request
       synchronizer has captured the request, and not at all otherwise
       (section 7.2)
   * - two pairs on the same histogram word within two cycles
     - the later pair takes the word in flight, so each pair is counted
       once
   * - STATUS or counter read and an update of that register
     - the read returns the value at the clk edge where the access is
       carried out, before or after the update, so the order is free
   * - fit written for a band and the correction of that band
     - cannot meet with framed input, because the last fit is written at
       least 341 cycles before it is needed. If it did, the pixels corrected
       before the write would give no event and STATUS.LATE_FIT would be set

9 Final revision
================

The final revision has the same ports, registers, word layouts, queue rules
and latency as the base revision, with L = 3,096 edges (section 4.4). It
differs only in the values that the correction gives, as the following
table shows.

=================  =============================  =============================
Event field        Base revision                  Final revision
=================  =============================  =============================
corrected (24:17)  C of the design                C of the design
                   specification, section 6.5     specification, section 6.6,
                                                  with gain and offset
                                                  interpolated towards the
                                                  nearer neighbour's fit
residual (33:25)   T - C                          T - C, with the C of
                                                  section 6.6
=================  =============================  =============================

Which pixels give events follows from these values, so it differs as well.
The class field, the noise-model index and the limits are formed as in the
base revision, and a pixel whose own window's fit lacks its band's tag gives
no event in either revision. A neighbour's fit that reaches the fit bank
after the pixel has read it takes no part in that pixel's correction. With
framed input this cannot happen (*ddc_channel design specification*,
section 4). If it did, STATUS.LATE_FIT would be set as in the base
revision.
