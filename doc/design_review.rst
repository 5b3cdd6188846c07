=========================
ddc_channel design review
=========================

1 Result
========

The plan was reviewed against the requirements before design work began.
Each finding was shown with a failing case worked through the plan, and the
plan was fixed before the units were written. The histogram read-modify-write
with its forwarding, the delay-ring bandwidth, the macro sizes and port use,
the pin counts, the port budgets and the metal directions were worked
through and held. DR-10 was raised after the reference model had been
written, and its fix changed the swath acceptance in the plan and the
interface. DR-11 to DR-15 came from a second reading of the plan after the
RTL had been written. DR-11 to DR-14 were already handled by the design and
are now covered by a directed run, and DR-15 changed the noise-table port.
DR-16 to DR-22 came from a review of the final revision's change (section
6.6 of the plan and the sections it touches) by a reviewer who had no part
in it, before the patch was written. The run names below are the
testbench runs (``+test=NAME``, on both revisions unless a revision is
named) and the flow runs that cover each finding. DR-23 and DR-24 came
from the first clean sign-off run of both revisions, DR-25 and DR-26 from
the final revision's second implementation, DR-27 and DR-28 from its
clean run, and DR-29 from the clean runs that followed. DR-30 to DR-39
came from a review of the spare cells (the plan's section 14) by a
reviewer who had no part in it, before the islands went to layout. DR-40
came from the trial of release 1.2's change files on release 1.1's
layouts (runs/drop_clear_trial.rst). DR-41 and DR-42 came from a review
of release 1.2's DROP_COUNT clear, its specification (interface sections
6.4, 7.2 and 8) and its mapping onto spares (the plan's section 15), by a
reviewer who had no part in them. That review worked through the clear
against a drop at the edges around the take, the handshake's timing of the
taken write, rst_n and presetn, scan shift through the counter's flops,
four-state reset of the new gates, the tie cells that spares leave, the
antenna check on the rewired nets and the equivalence of each rewired D
pin with the changed RTL, and found these sound apart from DR-41.
DR-43 to DR-50 came from a review of release 1.3's changes (plan sections
12.3, 12.5, 13 and 16, interface sections 7.2 and 8) by a reviewer who
had no part in them. It worked the presetn argument of section 12.5 in
clk and pclk edges, including late synchronizer stages and a second
presetn, the write bus's input stage clocked 0.25 ns early against its
port budgets and skew, and scan shift, reset and four-state behaviour
through the gates that synthesis adds, and found these sound.

2 Findings
==========

The following table lists the findings and the one design decision that the
queue rules added.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Line 0 of a swath interpolated against the line buffer, which holds
       the previous swath's last line or unknown data after power-up. With
       a shift of 8/16, a reference of 10 on line 0 and 200 in the buffer
       gave a registered reference of 105 and a false event, up to 256 in
       a swath, and the bad pairs entered every window's fit.
     - On the first line of a swath the current line stands in for the
       previous one, and at x = 0 each pixel stands in for its left
       neighbour.
     - +test=registration (a bright swath followed at once by a dark swath
       with a vertical shift), and the four-state reset simulation
   * - DR-2
     - serious
     - Settings copied through the handshake at the swath start arrived 4
       to 11 cycles late, so the first pixels of a swath used the previous
       shift. The single copy also changed under the previous swath's last
       band, which was then fitted and classed with the next swath's
       settings.
     - APB writes go at once into a clk-domain shadow. The input stage
       loads it in the cycle of the swath start, and a copy index travels
       with the data to the fit.
     - +test=settings (back-to-back swaths with different shift, count
       floor and class thresholds)
   * - DR-3
     - serious
     - Software cleared ENABLE after a swath and reloaded the noise table.
       The writes were accepted while the correction still read the table
       for the last 12 lines, so those lines were checked against a mix of
       old and new limits.
     - A busy flag, set from an accepted swath start until the ring has
       emptied behind the last swath end and shown in STATUS. Table
       accesses are refused with PSLVERR while busy, enabled or in reset.
     - +test=table_drain (a write during the drain is refused and changes
       nothing, a write after busy falls is read back)
   * - DR-4
     - serious
     - A framing error abandoned a band after about 300 pairs. Its
       histogram pair kept those counts, since only a read-back cleared
       it, and the next band on that pair started from them. The next
       swath could also start while the other pair was still being
       cleared.
     - The abandoned band's pair is cleared without a fit. READY stays low
       until no clear or read-back is pending or running, and a swath
       start before that is ignored and counted.
     - +test=framing (a short line mid-band, then a clean swath as early as
       allowed, and a swath start during the clear)
   * - DR-5
     - serious
     - The read-back delivers a window's sums every 64 cycles, but the
       solver was budgeted at 96 cycles with one set of sums. Windows 1 to
       7 would have been overwritten, and the last fit would have landed at
       edge 2,891 (3,003 with line gaps) against a need at 3,086.
     - The solver takes 32 cycles a window with a divider of two quotient
       bits a cycle, and the sums are double buffered. The last fit lands
       at edge 2,633 (2,745 with line gaps).
     - +test=late_fit (16 idle cycles between every line, LATE_FIT stays
       clear and the results match the model)
   * - DR-6
     - serious
     - The swath-end record waited in a register of its own. With 3 events
       of swath k still queued and a burst from swath k + 1, TLAST left in
       the wrong place. With one-band swaths and evt_tready low for over
       2,048 cycles, a second record arrived while the first waited, and
       one was lost.
     - Records go through the queue in order with the events. Events are
       admitted only while three entries stay free, a record that finds no
       room sets RECORD_LOST, and the interface document states the
       longest stall that keeps every record.
     - +test=backpressure (evt_tready low across two swath ends, checking
       order, TLAST, the counts in the records and DROP_COUNT)
   * - DR-7
     - serious
     - Row 3 holds two 784.48 um delay macros and the bus column. With a
       190 um column in a 1,760 um core nothing was left for halos, and a
       netlist 7% smaller than estimated gave a core too narrow for the
       row.
     - The column is sized from its wires at 100 um with 10 um halos, so
       row 3 bounds the core width at 1,688.96 um. If the 51% core is
       narrower, the rows are planned again before the outline is fixed.
     - the floorplan run at the first synthesis, and
       scripts/check_floorplan.tcl on the placed design
   * - DR-8
     - moderate
     - Short lines from framing errors, or swath starts every 20 cycles,
       pushed far more than 16 line starts into the timestamp queue within
       one ring delay.
     - Line starts less than 256 cycles apart are framing errors and are
       not queued. An abandoned swath queues nothing more.
     - +test=framing (a burst of line and swath starts a few cycles apart,
       then a clean swath that matches the model)
   * - DR-9
     - moderate
     - Swath k + 1 follows swath k without an idle cycle and its first
       pixel is an event. The record of swath k and that event are offered
       at the same edge, n_end + L, and a queue taking one entry a cycle
       would have to drop or delay one of them.
     - The queue takes both in one edge, record first, and the event only
       if three entries stay free after the record. The event then leaves
       one edge later than L, which the interface document states.
     - +test=settings (back-to-back swaths with an event on the first pixel
       of the second swath) and +test=backpressure
   * - DR-10
     - serious
     - Swath 0 is one band b, and swath 1 follows without an idle cycle
       and is abandoned at its second pixel. With starts held off only by
       clears and read-backs, swath 2 was accepted at n_end + 525. Band
       b + 2 wrote its fits into bank b[0] from n_end + 2,710 while band b
       was corrected up to n_end + 3,095, so the later pixels of band b
       found another band's tag and gave no event. With a defect on every
       pixel of band b, the reference model without the fix gave 1,887 of
       the 2,048 events, and LATE_FIT stayed clear. Swath 2 also loaded
       fit-settings copy 0 while window 7 of band b was still solved with
       it, up to n_end + 586.
     - After a framing error no swath start is accepted until BUSY has
       fallen, which is after the abandon record is offered at
       n_err + 3,095. Earlier starts are ignored and counted in
       IGNORED_STARTS.
     - +test=framing (that sequence with a swath start at every edge until
       one is accepted at n_err + 3,096, and every event of swath 0 checked
       against the model)
   * - DR-11
     - serious
     - A one-band swath ends and the next starts at once, or 450 cycles
       later, while the first swath's pair is still read back. With starts
       held until no read-back ran on either pair, the second swath was
       ignored and went uninspected.
     - A start waits only for the pair that its first band will use. The
       pairs alternate across swaths, the fit settings have a copy for each
       swath parity, and the queue takes a record and an event in one edge
       (DR-9).
     - +test=boundaries (starts 0 and 451 edges after a one-band swath,
       with STATUS.READY at 0)
   * - DR-12
     - serious
     - Good swath A is in the delay ring when swath B, started at 2,600, is
       abandoned at 3,450. A rule that stopped all events until the next
       accepted start lost A's defects corrected after 3,450, and B's queued
       lines, whose band was cleared without a fit, were later corrected
       with an old fit.
     - Each queued line carries its band's tag, and a pixel is corrected
       only if its fit-bank entry holds that tag. A's lines keep their
       fits, and B's band in progress gets none, so it gives no event.
     - +test=boundaries (defects in A's last four lines all reported, none
       from B, start C taken at n_err + 3,096)
   * - DR-13
     - moderate
     - After rst_n alone the clk-domain shadow returned to its reset values
       while the APB registers kept the programmed ones, and after presetn
       alone the reverse, so software and the channel disagreed on the
       settings.
     - The settings registers read back the shadow. Either reset alone
       brings both to 0, and the interface document says that software
       must program them again.
     - +test=boundaries (settings read 0 and an unprogrammed start is
       ignored after each reset alone), +test=resets
   * - DR-14
     - serious
     - A swath stops after line 3 without an end marker, and a later start
       is accepted on the same pair, whose first band then adds 8 lines to
       the 4 left there. A pause of 1,000 cycles inside a band also let the
       correction use an old fit.
     - A 17th idle cycle between lines and a start between lines of an
       active swath are framing errors (cases d and f), which clear the
       band's pair. A start is then held until BUSY falls (DR-10).
     - +test=boundaries (a stopped swath, a 1,000-cycle pause and a start
       between lines, each followed by a clean swath), +test=framing
   * - DR-15
     - serious
     - rst_n, asserted at any time, cleared the registers at u_noise_ram's
       pins inside the macro's hold window of up to 1.1 ns after a clock
       edge, so the table that rst_n keeps was no longer guaranteed.
     - The registers that drive the table macro's pins have no reset and
       change only at clock edges. Their idle inputs disable the port at
       the first edge in reset.
     - table_reset_check (no clear arc from rst_n reaches an input of
       u_noise_ram; it found 43 of 75 before the fix)
   * - DR-16
     - serious
     - rst_n returns every fit-bank entry to tag 0, and the first band after
       the reset also has sequence number 0. A first swath abandoned at
       line 3 would then match the reset entries, be corrected to C = 0
       with gain and offset 0, and give an event for every test pixel
       above the noise limit, in both revisions. The plan named no valid
       bit and no tag width.
     - Already handled in the RTL, which keeps a valid bit per entry that
       rst_n clears and the fit write sets, and matches an entry only if it
       is valid and holds the band's 8-bit tag. The plan now says so
       (section 6.3), for the own and the neighbour entry alike.
     - +test=framing (case c: a line of the first band after reset finds
       only reset entries and gives no event). With the valid term removed
       from the match, the run fails at edge 20154.
   * - DR-17
     - moderate
     - The ring's delay is 4 N + 5 for N words, so removing ring words
       moves the latency in steps of 4 cycles. Two extra correction stages
       would give L = 3,094 or 3,098, and an odd N breaks the alternation
       of the two delay macros.
     - The final revision has four extra stages and reads its ring of 767
       words at frame phase 1, four cycles fewer than the base's 3,077
       from ring input to ring output (plan section 3.3).
     - +test=workload on the final revision (FIGURE latency_cycles 3096,
       latency_spread_cycles 0)
   * - DR-18
     - moderate
     - The plan gated "the fit bank while no band is being fitted". Between
       the end of band b's fits (edge 2,633) and band b + 1's read-back
       (4,096) the correction reads band b's entries, and gated read
       registers would hold a stale entry for about 1,000 cycles.
     - Already handled in the RTL: each entry has its own gate, opened by
       its write, and the read registers, own and neighbour, run on the
       free clock. The plan's list of gated groups now says so
       (section 11).
     - +test=workload and +test=late_fit (every pixel reads the bank);
       ddc_clock_gate's assertion that a gated clock is high only within
       clk's high phase
   * - DR-19
     - moderate
     - The two multiply-adds and the wider product 4 G R in one stage take
       about 10.2 ns at the slow corner against 8.083 ns available (hand
       estimate from the kit's Liberty), a slack of about -2.1 ns.
     - The differences gn - g and on - o, the products with the weight,
       G and O, the partial products of G R and the sum each have a stage
       of their own (plan section 3.3). Routed, the weighted product still
       missed by 0.407 ns, so each product is now reduced to sum and carry
       words in one stage and its carry added over the next two.
     - Sign-off of the final revision at commit b8895d2 (setup -0.407 ns
       in the product stage, runs/final_first.rst); placement of the
       reworked patch, at least +2.47 ns in every interpolation stage, not
       yet routed
   * - DR-20
     - minor
     - The band timeline's margins (452 and 340 cycles) and the ring output
       edge 3,085 were stated for both revisions but hold only for the
       base. The interface document did not say what a late neighbour fit
       does.
     - The plan gives the figures for each revision (section 4), and the
       interface document says that a neighbour fit that arrives late
       takes no part, with weight 0 (section 9).
     - +test=interpolation (window 7's fit written last, lines with 16
       idle cycles, window 6 blends with it); the model's unit test of a
       neighbour without the band's tag
   * - DR-21
     - minor
     - The 55% budget assumes that the added cells have the mean cell area,
       while most of them are scan flops in the correction, at the east
       end of the main channel, whose height is frozen. Flop-heavy growth
       could reach 57 to 59% in the whole core and more locally.
     - Measured, not estimated: the final netlist is 54.1% at synthesis
       by the plan's definition. The local density is judged at placement
       and global route of the final revision.
     - check_floorplan on the final revision (54.3% at commit b8895d2);
       global route of the final revision without overflow
   * - DR-22
     - minor
     - Grammar in the plan's scan section.
     - Corrected.
     - None needed
   * - DR-23
     - serious
     - Nothing in the flow places the write bus's two register stages.
       Global placement put the final revision's whole north stage (128
       registers) beside the south pins, 1,150 um from the north pins it
       drives, which failed output capacitance, the slew of the clock
       buffers added on its gated tree, and the clock slew at typical. In
       the base the stage stood north by chance.
     - In the final revision each stage is stacked beside its own edge in
       the column, in pin order, before global placement (flow setting
       stack_write_bus). The base revision, whose stages global placement
       put beside their pins, was signed off without the step and is
       rebuilt unchanged.
     - Placement log of the final revision (both stages beside their
       pins, runs/final_second.rst) and its sign-off electrical check,
       which passes (runs/release_second.rst)
   * - DR-24
     - moderate
     - Tapping every clock gate within 150 um of it, to shorten the gated
       trees, left the write bus's north gate only taps deep in the
       histogram channel's tree. Its 128 output registers were clocked
       0.86 ns after the register mean, against the port skew limit of
       0.5 ns.
     - The local taps were taken out again (commit 9123dee).
     - Sign-off clocks check (port_skew) of the base revision,
       runs/release_first.rst
   * - DR-25
     - serious
     - The clock-tree step balances the regional trees' mean register
       arrivals on placement estimates. On global routes the final
       revision's western strip came out 0.55 ns ahead of the histogram
       channel. Registers there drive the histogram SRAMs' inputs, whose
       hold time at the slow corner is 0.69 ns, and hold repair put 748
       delay cells in, some on the increment chain that also feeds a
       register in the channel, which then missed setup by 0.60 ns at
       global routing.
     - In the final revision the global-route step measures each region's
       mean register arrival on the global routes and puts trunk buffers
       in front of the earlier roots (flow setting route_region_balance).
       The base was signed off without the step and is rebuilt unchanged.
     - Region report of the final revision's global-route step
       (runs/final_second.rst); its sign-off slack check still misses by
       7.6 ps on another path (runs/release_second.rst)
   * - DR-26
     - moderate
     - Antenna repair puts diodes on the scan enable tree's long nets, so
       a tree net with eight loads then has nine against the fanout limit
       of 8. The repair after routing split such nets behind
       sg13g2_buf_1 cells sized without their new wires: input slews of
       1.77 ns in the base and 2.89 ns in the final revision's first
       routed run, against the cells' limit of 2.51 ns.
     - In the final revision every tree net above the registers takes at
       most six loads, leaving room for two diodes, and the upper levels
       are driven by sg13g2_buf_8 and sg13g2_buf_16 (flow settings
       scan_tree_fanout and scan_tree_buffers). The base passes with its
       1.77 ns and is rebuilt unchanged.
     - Sign-off electrical check of the final revision, which passes in
       the clean run of commit 790b4a2 (runs/release_second.rst)
   * - DR-27
     - moderate
     - The scan chains are stitched by location, and each chain's last
       flop drives its scan_out pin in function mode too. In the final
       revision chains 0 and 4 end on data registers
       (u_registration.current_left[1], u_delay_line.unpack_word[57]),
       which stay unknown after reset when the data inputs are unknown,
       so the four-state reset check of the final netlist fails on
       scan_out. The base's chains end on registers that reset makes
       known, by the same stitching, not by rule.
     - In the final revision an AND gate with scan_en stands before each
       scan_out port's buffer, so that the ports hold 0 in
       function mode as the RTL's tie cells did, whichever flop ends a
       chain (flow setting scan_out_gate). The base was rebuilt
       unchanged up to release 1.2. Release 1.3's base met the fault in
       its third attempt (chain 0 ended on
       u_registration.current_left[6]), and from then on both revisions
       have the gates.
     - scripts/reset_xcheck on the final netlist (failed in the clean run
       of commit 790b4a2, runs/release_second.rst), and on the base's
       final netlist of release 1.3's third attempt (failed) and its
       placed netlist with the gates (passed), runs/release13_trial.rst,
       section 10; scripts/scan_shift_check for the shift through the
       gates
   * - DR-28
     - moderate
     - In the ECO rounds new nets carry no wire until the final
       extraction, so the resizer buffers them with sg13g2_buf_1. In the
       final revision's clean run such a buffer drove 360 um of a
       fit-bank leaf clock net (431 ps of slew at typical, limit 150 ps),
       and in a rerun a fanout buffer drove 0.27 pF on the fit solver's
       clock gate enable (setup -0.315 ns).
     - The final revision's ECO rounds bar sg13g2_buf_1 and sg13g2_buf_2
       from every repair and repair setup to a margin of 0.30 ns (flow
       settings eco_dont_use and eco_setup_margin). The base was at
       first rebuilt unchanged, and its rounds bar both buffers too
       since its clean run with spares gave 409 ps of clock slew behind
       them (runs/release_fifth.rst, section 4).
     - Sign-off slack, clocks and electrical on the ECO rounds rerun from
       the clean run's routed database (setup +0.104 ns, clock slew
       135 ps; runs/release_second.rst, section 5), the final
       revision's sign-off at commit 199ec2a (runs/release_third.rst)
       and in the clean run of commit ea79d32 (runs/release_fourth.rst),
       and both revisions' sign-off in the clean run of release 1.1
       (runs/release_sixth.rst)
   * - DR-29
     - moderate
     - The ECO rounds give a driver over its slew or capacitance limit on
       the extracted wires the next size of its family, and a gate at its
       largest size kept its net. In the final revision's clean run of
       commit 397d973 an sg13g2_nor3_2 of the fit solver drove 777 um of
       u_fit_solver.mul_a[12] to one buffer, 2.54 ns of slew at the slow
       corner against 2.507 ns, after both rounds. The same run's first
       attempt at DR-27 had put the scan_out AND gates on the ports, where
       sign-off wants a buffer on every port.
     - In the final revision a gate at its largest size gets an
       sg13g2_buf_8 beside its output that takes every load (flow setting
       eco_output_buffer); the scan_out gates feed the port buffers. The
       base is rebuilt unchanged.
     - Sign-off electrical check of the final revision
       (runs/release_third.rst, and the clean run of commit ea79d32 in
       runs/release_fourth.rst)
   * - DR-30
     - serious
     - The islands are placed before global placement, and the scan
       stitch links every scan cell it finds. A stitched spare flop would
       take SCD from its chain and SCE from scan_en while RESET_B stays
       on its tie, so the flop is held in reset and its chain shifts out
       zeros from there on, and the clk chains' lengths drift apart.
     - The scan stitch and the floorplan check's chain trace leave every
       cell named spare_* out, and the plan's section 11 makes the unused
       spare flops its one exception. The spare check fails on any spare
       input that is not on its own tie, SCD and SCE included.
     - Scan shift check and floorplan check of both revisions, and the
       spare check with its rewired fault, in the clean run of release
       1.1 (runs/release_sixth.rst)
   * - DR-31
     - moderate
     - The plan gave 0.2 to 0.4 ns for a change that reaches the nearest
       island. At the slow corner the kit's tables give, for legs of
       187 um each way and the 5% derate, 0.51 ns through a spare
       sg13g2_nand2_2, 0.69 ns through the sg13g2_mux2_2 and 0.86 ns
       through the sg13g2_xor2_1, most of it in the source gate that
       drives the leg to the island.
     - The plan's section 14.6 gives these figures as the slack that a
       change needs, and the sg13g2_buf_8 for its longest leg.
     - Worked case from the kit's slow Liberty; the metal-only trial
       measures one spare buffer on a routed net (runs/release_fifth.rst,
       runs/release_sixth.rst)
   * - DR-32
     - moderate
     - A new register in front of a macro address or data pin must hold
       its data 0.66 ns after its clock at the slow corner and 0.21 ns at
       the fast corner (section 12.3). A spare flop with 70 um of wire
       gives 0.30 ns and 0.13 ns after derate, and with the island's
       buffer and both inverters still 0.44 ns and 0.19 ns.
     - Every island holds an sg13g2_dlygate4sd3_1 (0.635 ns at the slow
       corner, 0.279 ns at the fast), which meets both corners.
     - Worked case from the kit's Liberty; no change of this class has
       been built
   * - DR-33
     - moderate
     - The row-4 band is as high as u_noise_ram and its halo, and its
       one line ran inside u_line_ram's halo, so the rows above
       u_line_ram (804 x 54 um at its north-facing pins) had no island
       and a cell there was 186 um from the nearest one.
     - A grid point over a macro or its halo moves along y to the
       nearest free row of its line's share of the band, which puts 7
       islands above u_line_ram.
     - Island table of the spare check on both revisions' final
       databases of release 1.1 (runs/release_sixth.rst)
   * - DR-34
     - moderate
     - The spare check refused a spare joined to anything but its ties,
       which every spare flop's clock is, and it would refuse every
       database that carries a metal-only change. The change stage must
       also lift dont_touch on the spares and tie nets it edits.
     - The check holds each flop clock to the clk tree, and takes the
       spare pins that a change file names as the file connects them,
       while their islands must still stand as planned (CHECK_CHANGE).
       The metal-only stage clears dont_touch only on what the file
       names.
     - Spare check on both release databases (runs/release_sixth.rst),
       and on the metal-only trial's database with its change file
       (runs/release_fifth.rst, runs/release_sixth.rst)
   * - DR-35
     - moderate
     - Using a spare flop off the chains breaks full scan, linking it in
       makes one clk chain two flops longer than another, the reset and
       scan_en leaves already carry 8 loads, and every spare flop is a
       clk sink while a change may need a pclk register.
     - The plan's section 14.5 states the rule: a used spare flop joins
       its region's chain by one cut link and the new length is
       recorded, its new loads go on a leaf with room or behind the
       island's sg13g2_buf_2, and a pclk register takes a pclk leaf and
       joins chain 7.
     - Rule only; no change of this class has been built
   * - DR-36
     - moderate
     - A change that replaces a gate with a spare and cuts the old
       gate's inputs leaves them floating, which draws current and
       leaves a net without a driver, and the old cell cannot be removed
       in a metal-only change.
     - A freed cell keeps its inputs on driven nets and is recorded as a
       new spare (section 14.6), and the metal-only stage refuses a
       change that leaves an input pin open.
     - Metal-only stage's own checks (runs/release_fifth.rst)
   * - DR-37
     - minor
     - No island offered a constant 1, which a spare flop without reset
       (such as a register at u_noise_ram's pins) or an AND-OR-invert
       used as a NOR needs.
     - Every island holds a free sg13g2_tiehi.
     - Spare check counts of both release databases
       (runs/release_sixth.rst)
   * - DR-38
     - minor
     - global_connect skips a dont_touch cell (ODB-0383), so spares
       marked dont_touch before their supplies were joined would have
       stayed unpowered.
     - The spare stage joins the supplies first, and the spare check
       fails on a spare or tie with an open supply pin.
     - Spare check on both release databases (runs/release_sixth.rst)
   * - DR-39
     - minor
     - The plan's section 14 miscounted the strips' islands, gave the
       base utilization as 51.0% where section 9.1 records 50.8%, called
       drive 2 the middle of each family, and did not state the spares
       as an exception to every cell serving the function.
     - Corrected in the plan's section 14, which gives the floorplan
       check's measured figures.
     - Review of the plan's section 14
   * - DR-40
     - serious
     - The first change files drove the clear to 12 gate inputs (11 in
       the final revision) from one sg13g2_buf_8, over the kit's fanout
       limit of 8. The metal-only stage checks no fanout, and sign-off's
       electrical check failed in both modes at every corner.
     - The decoded clear drives one sg13g2_buf_8 for each row of islands,
       at most 6 loads each (plan section 15.1).
     - Sign-off electrical check of the trial's second mapping
       (runs/drop_clear_trial.rst) and of the release run
       (runs/release_seventh.rst)
   * - DR-41
     - moderate
     - presetn resets request_write and request_addr at once, and the
       clear is decoded from them. If presetn falls in the clk cycle in
       which a DROP_COUNT write is carried out, the clear falls within
       the cycle and reaches the 16 D pins at different times (0.34 ns
       apart in the base, 0.46 ns in the final revision). With the clk
       edge between them, DROP_COUNT 0x04FF becomes 0x0496, neither the
       old count nor 0, and section 7.2 said counters are not affected
       by presetn.
     - Release 1.2's interface gave the partial outcome. Release 1.2.1
       fixes it at its cause: the request bundle has no presetn reset
       and loads only as the request rises, so every write carried into
       the clk domain is carried out whole or not at all (interface
       section 7.2, plan section 12.5).
     - scripts/presetn_sweep (make check-presetn, in make test and make
       signoff): 5,824 writes cut by presetn on the RTL of each
       revision, and its planted fault tests/faults/bundle_reset.patch,
       which fails with 336 violations. The bench cannot drop presetn
       inside an access (signoff/pending, presetn_in_access).
   * - DR-42
     - minor
     - The plan's section 15.3 bounded each bit's loss by section 14.6's
       one-gate figures (0.7 ns for the multiplexer, 0.5 ns otherwise),
       but three forms have two gates. The trial measured up to 1.05 ns
       (final bit 11, 1.712 to 0.659 ns), and the stated floor of 0.6 ns
       held by 59 ps.
     - Section 15.3 gives the two-gate loss of up to about 1.1 ns and the
       measured slack of every bit before and after the change.
     - Metal-only stage reports of the trial (runs/drop_clear_trial.rst)
       and of the release run (runs/release_seventh.rst)
   * - DR-43
     - moderate
     - A macro clock lead of 0.8 ns leaves 35 ps (slow) and 83 ps (fast)
       of hold at an SRAM data pin for a launching register at the
       register mean. A staging register clocked 50 ps early misses by
       16 ps at slow, and one 0.25 ns early by 0.215 ns.
     - The lead is 1.0 ns at slow (about 0.46 ns at fast), which leaves
       about 0.23 and 0.17 ns for early launching registers (plan section
       12.3).
     - Hold repair's delay cells on macro inputs in the trial of release
       1.3 (runs/release13_trial.rst)
   * - DR-44
     - minor
     - Sections 12.1 and 14.6 still counted the read paths, the
       histogram loop and a spare flop's hold window with the 0.4 ns lead.
     - Restated for 1.0 ns: 9.08 ns for the read paths, 7.91 ns for the
       histogram loop, and a window that ends 0.06 ns after the register
       clock.
     - Sign-off slack check of release 1.3
   * - DR-45
     - moderate
     - 1,898 registers sit behind clock gates that synthesis adds and
       that the RTL does not contain, so a comparison register by register
       sees the gate's enable at 0 with D and Q different.
     - The gates stand in the netlist only, for shared enables on the
       free clock. Sign-off's equivalence checks prove clock gates as
       enables, against the synthesized netlist and against the RTL. The
       RTL's own gates stay behind ddc_clock_gate.
     - Sign-off equiv and rtl checks of release 1.3
   * - DR-46
     - moderate
     - Release 1.2's metal-only change applies to release 1.1's RTL and
       nets, which later releases' rtl/ and scripts no longer build.
     - Release 1.2 is rebuilt from its commit (435c3e9), and HEAD's make
       signoff builds only the current release and release 1.2's
       floorplans for the frozen check (plan section 13, README).
     - None at HEAD. Release 1.2's commit was rebuilt
       (runs/release12_reference_liberty.rst)
   * - DR-47
     - minor
     - Section 13's row for the folded-in clear gave none of the reasons
       that the freeze allows.
     - The row cites the failing test, the apb run under
       +change=drop_clear on rtl/ without the clear.
     - Bench apb run of release 1.2 (runs/release_seventh.rst)
   * - DR-48
     - minor
     - 48.8 and 53.2 mW are not 10% below the reference-Liberty figures
       of release 1.2 (49.1 and 53.6 mW), and the low end of the saving
       leaves the final revision above its target.
     - Section 16.3 states that the targets are 10% below release 1.2's
       signed-off figures, the stricter basis, and the shortfall at the
       low end.
     - Sign-off power check of release 1.3
   * - DR-49
     - minor
     - Shift paths repaired to 0.03 ns on global routes could end below
       the hold bar of +0.031 ns that section 16.1 sets.
     - The shift paths are repaired to 0.05 ns, the tree step's margin.
     - Sign-off slack check, shift mode, of release 1.3
   * - DR-50
     - minor
     - A tap net with 8 loads that takes a gate's buffer gets 9.
     - Not a fault of the script: a tap is taken only while it has fewer
       than 8 loads, so it ends with 8 at most.
     - Sign-off electrical check, fanout items, of release 1.3
