=====================================
Rules behind the two mutant survivors
=====================================

1 Result
========

The whole sign-off runs of the base revision left 2 of 30 drawn mutants
alive, and the mutants check passed with 28 caught. Neither survivor
changes a value at a port for legal input, so each was answered with a
rule of the design, stated in the plan and asserted in the RTL wrapper
where the rule can be seen. The synthesized netlist is unchanged (md5 of
``1_synth.v`` equal before and after, 7faca74a6aac55847c7585ed5a17e558).

The mutants check reads the RTL with its assertions removed
(``read_slang --ignore-assertions`` and ``chformal -remove`` in the check's
``mutated.log.cmd``) and simulates the flattened result, so the assertions
cannot catch a mutant inside that check. Both survivors therefore remain in
the check's notes. They are not entered in tb/pending, because the check
passes and the sign-off command takes a pending row only for an item that
fails.

2 Survivors and their rules
===========================

The following table gives each survivor, the rule it breaks and where the
rule is checked.

==========  ==============================  ==================================  ==========================================
Survivor    Mutant                          Rule (plan section)                 Check
==========  ==============================  ==================================  ==========================================
10          u_correction.noise_enable       u_noise_ram is enabled only in a    ``write_then_idle`` in
            held at 1                       cycle that looks up a pixel or      ``ddc_sram_1p_256x32``: the port is
                                            carries out a table access (5.2)    disabled two cycles after a table write
13          CLK of a fit-bank entry's       a gated clock is high only while    ``gated_clk_in_pulse`` in
            clock gate inverted             its source clock is high (11)       ``ddc_clock_gate``, checked whenever
                                                                                either clock changes
==========  ==============================  ==================================  ==========================================

3 Checks seen to fail
=====================

Each mutant was planted by hand in a scratch copy of rtl/ and the bench was
built with the sign-off command's Verilator options. Both runs named below
stopped with the assertion, and passed without the mutant.

* Survivor 10, +test=registration::

     [388000] %Error: ddc_sram_1p_256x32.sv:56: Assertion failed in
     ddc_channel_tb.dut.u_noise_ram.write_then_idle: u_noise_ram enabled
     two cycles after a table write

* Survivor 13 (entry 6's gate), +test=registration::

     [163421000] %Error: ddc_clock_gate.sv:24: Assertion failed in
     ddc_channel_tb.dut.u_fit_bank.g_entry[6].u_clock_gate.gated_clk_in_pulse:
     gated_clk high outside a high phase of clk

The bench passed with the assertions in place from six starting states
(all zeros, all ones and four random seeds), and the mutants check
afterwards gave the same verdicts as before (28 of 30, control 20 of 20).

4 Not covered
=============

The noise-table assertion checks only the cycles after a write, not every
idle cycle, since the register at the macro's enable may hold any value
until the first edge of reset. An assertion placed in a procedural block
renumbered the cells that the mutants check reads and turned an earlier
proved control mutant into an undecided survivor, so both checks are
written as concurrent or deferred assertions outside any process.

5 Request synchronizer without reset
====================================

From release 1.2 the control draw leaves one survivor in both revisions:
the output flop of u_handshake.u_request_sync loses its reset. On release
1.3's RTL the mutants check gave 28 of 30 overall and 19 of 20 in control
logic in the base, with the same three survivors. A case was added to the
resets run that asserts rst_n twice in mid-handshake, once with the
request just through both synchronizer flops and once after the
acknowledge, each followed by an access in the first cycle that the
interface allows. It passes on rtl/, and it passes on a hand-made copy
with the mutant too, so it does not kill it.

Worked through, the mutant changes no output. While rst_n is low the
flop loads the first stage, which is held at 0, at every clk edge, so it
can stay stale only when rst_n is shorter than a clk period. At the first
edge after such a reset every reader of it is still held: take needs
clk_alive, which rises only after 16 edges, the state machine was reset to
IDLE, and clk_alive's own set condition needs the hold-off count. The
flop reloads from the first stage at that same edge. The check's proof
did not finish on the whole design, so the mutant stays a survivor, and
no test can catch it.
