# Gulch-DDC: ddc_channel

ddc_channel is the die-to-die defect comparator channel of one sensor tap in
a wafer darkfield inspector. It takes one test/reference pair of 8-bit
pixels per cycle of a 120 MHz pixel clock, registers the reference to the
swath's sub-pixel shift, fits a gain, an offset and a contrast class for
every window of 32 x 8 pixels from a joint histogram, corrects the
reference with that fit, and reports a defect event on a 64-bit
AXI4-Stream wherever the residual leaves the limits of a scatter-plot noise
model. An APB port loads the settings and the noise model. The block is one
flat level in IHP SG13G2 with eight SRAM macros and about 30,000 standard
cells, built with the project's own Yosys and OpenROAD scripts driven by
make. It comes in two revisions with the same outline, pins and macro
placement: the base revision, and the final revision, which blends each
pixel's gain and offset with the fit of its nearer neighbour window (the
patch in `eco/`).

![Routed ddc_channel, base revision](doc/images/ddc_channel_routed.png)

The picture shows the routed base revision of release 1.1, whose layout release 1.2 changes only by the wires of section 3 of `runs/release_seventh.rst`: the four histogram macros in
the two northern rows with the histogram channel between them, the delay
ring below them, the line buffer and the noise model on the south edge, the
write bus's column in the middle on Metal5, the signal wiring (Metal2 blue,
Metal3 red, Metal4 and Metal5 green) and the TopMetal1 supply straps.

## Status

Release 1.3, a full-layer revision of both revisions, is in work and not
released. Its RTL carries release 1.2's function with the DROP_COUNT clear
built in, and fixes review finding DR-41: a presetn reset during an APB
write now leaves every clk-domain register written whole or unchanged
(`doc/interface.rst`, section 7.2). Its flow and sign-off read one library
set, the kit's reference Liberty (libs.ref), and recover clock skew, hold
delay cells and power at their causes (`doc/plan.rst`, sections 16.3 to
16.6). No `make signoff` of release 1.3 has passed. The third attempt,
`make signoff SIGNOFF_FLAGS=--record` of commit b8b3f3d from an empty
build folder, took both revisions to GDS and views in about four hours.
The base stopped at its own four-state reset check of the final netlist
(scan_out[0] unknown, since scan chain 0 ended on a pixel path register),
and its flow report showed one SRAM input over its slew limit. The final
revision passed every own check and every sign-off check but setup, which
it missed by 0.347 ns on weak gates driving long wires. The base's ECO
rounds, run again from that run's routed base with the scan neighbours of
moved registers sized up (and a split of nets over the fanout limit,
which the flow then left out), gave SIGNOFF PASS in a whole `signoff
run` with its own output folder (50.39 mW, setup +0.374 ns, hold
+0.044 ns).
`runs/release13_trial.rst` records every layout run of release 1.3
(sections 4 to 10). The fixes for the next attempt are in the flow at
HEAD (plan section 16.6): scan_out gated in both revisions, the scan
neighbours of moved registers sized up, and slow gates sized until their
slew is under the limit. Of these, the first was tried through placement
and the four-state reset check only, and the base has not been taken
through a whole run with all three. The final revision's setup miss is
open: placement estimates read the paths 1 ns better than the routed
wires, two ECO rounds close only part of it, and a third round in a
trial made it worse (-0.520 ns).

The following table gives release 1.3's targets, both revisions on
sign-off's workload and the reference Liberty, against release 1.2 on
that Liberty and the best figure of release 1.3 so far with the run that
gave it. Run H and the second attempt are whole-flow runs of the base;
run L is the second attempt's flow with the tree's leaves sized to their
load, on run H's placement, judged by sign-off's slack, clocks,
electrical and power checks only. The base trial is the third attempt's
routed base taken through the ECO rounds again and a whole `signoff
run`. The final revision's figures come from the third attempt's run. No
target is met by a release run yet. Power, skew and delay cells have
each been missed by every attempt, and stand in `signoff/pending` with
their best figures and what limits them; the flow at HEAD is a further
attempt at each.

| target | required | release 1.2, base / final | release 1.3 best so far, base | run | release 1.3 final, third attempt | measured by |
|---|---|---|---|---|---|---|
| register skew, slow | at most 0.50 ns | 0.872 / 1.189 ns | 0.736 ns | run H | 1.316 ns | `scripts/clock_tree_report.tcl` |
| hold delay cells | at most half of release 1.2's (683 / 617) | 1,366 / 1,234 | 740 | run L | 865 | `scripts/delay_cell_report.tcl` (run L), delay cells outside the spare islands (third attempt) |
| power on the workload | at least 10% lower: 48.8 / 53.2 mW | 54.59 / 59.55 mW | 50.37 mW (7.7% lower) | run L | 58.18 mW (2.3% lower) | sign-off power check |
| setup at slow, both modes | not below release 1.2's | +0.060 / +0.063 ns (func) | +0.374 ns | base trial | -0.347 ns | sign-off slack check |
| hold at fast, both modes | not below release 1.2's | +0.0331 / +0.0312 ns | +0.0441 ns | second attempt | +0.0443 ns | sign-off slack check |

Run L failed sign-off's electrical check on one SRAM input (0.646 ns of
slew against 0.595 ns), and the second attempt's base on one SRAM output
(67.73 fF against 64 fF) and on setup. The base trial passed every
sign-off check, and its own four-state reset check failed as the run's
did.

Release 1.2 is the current release, at commit 435c3e9. It lets software
clear DROP_COUNT by a write of any value (`doc/interface.rst`, section
6.4) in both revisions, as a metal-only change on release 1.1's base
layers: the change files in `eco/metal/` rewire 32 spares and 4 tie-high
cells of five islands in the base and 33 spares and 4 tie-high cells in
the final revision (the plan's section 15), and no cell is added, moved
or resized. A clean `make signoff` of commit 435c3e9 from an empty build
folder rebuilt release 1.1's layers of both revisions, applied both
changes and gave SIGNOFF PASS for both changed revisions, both modes at
every corner, with the frozen check finding no change to the base
layers, pins, pin order or outline against release 1.1. Every own check
passed on both (floorplan, spares with the change file and their three
planted faults, four-state reset and noise-table reset on the changed
RTL's synthesized netlist and on the final netlist, scan shift, the views
against the DEF, the clock tree report, for the final revision the macro
match with its planted fault, and the GDS layer check with its planted
fault). Both results then passed `signoff run --release`. The run took
114 minutes and is recorded in `runs/release_seventh.rst`.

The masks that release 1.2 changes against release 1.1 are the same in
both revisions, as the GDS layer check found them: Metal1 to Metal5 and
Via1 to Via4, nine masks. Every base layer, TopVia1 and TopMetal1 are
release 1.1's (`doc/integration.rst`, section 9).

| release | commit | rebuilt by | record |
|---|---|---|---|
| 1.2 | 435c3e9 | `git checkout 435c3e9 && make signoff` | `runs/release_seventh.rst` |
| 1.1 | c77a2e9 | `git checkout c77a2e9 && make signoff` | `runs/release_sixth.rst` |
| 1.0 | ea79d32 | `git checkout ea79d32 && make signoff` | `runs/release_fourth.rst` |

Release 1.2 was signed off with sign-off reading the OpenROAD flow
scripts' platform copy of the cell Liberty (revision 0.1.3), while the
flow read the kit's reference Liberty (revision 0.1.4). Timed again on the
reference Liberty (`runs/release12_reference_liberty.rst`), its setup at
slow falls to +0.060 ns (base) and +0.063 ns (final) and its hold at fast
to +0.033 and +0.031 ns, still met in both modes at every corner. Its base
then fails sign-off's electrical check on one pin: the noise model's
output u_noise_ram A_DOUT[7] drives 64.19 fF against the macro's limit of
64 fF. This is a weakness of release 1.2's base. The final revision
passes.

Release 1.1 added 78 islands of spare cells to both revisions, 858
spares and their ties, for metal-only changes (the plan's section 14),
and kept the function, outline, pins and macro placement of release 1.0,
which has no spare cells. Release 1.2's `make signoff` rebuilds release
1.1's layers with release 1.1's figures (`runs/release_seventh.rst`,
section 2). Commits c77a2e9 and ea79d32 were rebuilt in release 1.3's
work through placement of both revisions (`make place` from `git
archive` of each, all four passed), and not to GDS.

The base RTL is frozen at commit 69fbb3b, and the plan's section 13 lists
the changes made since, each with its reason.

The following table gives the targets of the statement of work against
what was measured. Every figure comes from that `make signoff` of commit
435c3e9.

| target | required | base, release 1.2 | final, release 1.2 | measured by |
|---|---|---|---|---|
| pairs per cycle | 1.0, never stalled | 1.0 | 1.0 | bench `+test=workload` |
| pixel-to-result latency | fixed, at most 3,112 cycles | 3,096, spread 0 | 3,096, spread 0 | bench `+test=workload` |
| cells | about 30,000 (EVENT_QUEUE_DEPTH 8 to 24), final about 8% more | 29,926 without buffers, depth 21 | 32,654 (+9.1%) | sign-off size check |
| DROP_COUNT clear | a write of any value clears it, the clear wins over a drop in the same cycle | 12 bench runs pass on the changed RTL | 12 bench runs pass | bench `+change=drop_clear`, sign-off equiv |
| pixel clock at slow, 1.08 V, 125 C | 8.333 ns, 250 ps uncertainty, 5% OCV | setup slack +0.190 ns | setup slack +0.226 ns | sign-off slack check |
| hold at the fast corner | 50 ps uncertainty | hold slack +0.043 ns | +0.053 ns | sign-off slack check |
| port budgets | pixels 3.3, events 4.2, write bus 4.6, APB 9 ns | met, port skew 0.180 ns of 0.5 | met, port skew 0.162 ns | sign-off sdc, slack and clocks checks |
| clock slew | 150 ps at typical (locked) | 135 ps | 135 ps | sign-off clocks check |
| modes | func and shift, full scan, clock gating | both modes at three corners, 8 chains | both modes at three corners, 8 chains | sign-off, `scripts/scan_shift_check` |
| reset | no control output unknown after reset | met on both netlists | met on both netlists | `scripts/reset_xcheck` |
| outline | 3:2, 51% (base) and about 55% (final) utilization, never grows | 1,905.12 x 1,270.08 um, 51.0% | same outline, 54.9% | `scripts/check_floorplan.tcl` on the final database |
| pins, macros, base layers | final equal to base, change in metal only | equal to release 1.1 | equal to release 1.1 and the base | sign-off frozen check, `scripts/check_macro_match.tcl`, `scripts/check_gds_layers.py` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met | sign-off routing and grid checks |
| static IR drop | 3% per rail | 0.110% | 0.134% | sign-off ir check, assumed feed points |
| power on the workload | measured | 54.25 mW | 59.17 mW | sign-off power check |
| DRC, LVS, antennas | clean | clean (density left to the chip) | clean (density left to the chip) | sign-off drc, lvs, antenna checks |

The following table gives the spare cells of release 1.1 and the figures
that changed against release 1.0. Release 1.1's figures come from its
clean `make signoff` (`runs/release_sixth.rst`), and release 1.0's from its record, with the ECO hold delay
cells counted on a rebuild of commit ea79d32. The spare check
(`scripts/check_spares.tcl`) counts the spares and measures the distance
from every logic cell to its nearest island. The utilization with the
spares comes from the floorplan check, and the clock skew is sign-off's
figure across every register of the block, which the clock tree report
splits by region (`runs/release_sixth.rst`, section 4).

| figure | required | base 1.0 | base 1.1 | final 1.0 | final 1.1 |
|---|---|---|---|---|---|
| spare cells | about 2 to 3% of the logic cells | none | 858 in 78 islands, 2.87% | none | the same islands, 2.62% |
| spare area with ties | | | 18,115 um2 | | 18,115 um2 |
| utilization with the spares | | | 52.3% | | 56.2% |
| nearest island from a logic cell | | | mean 68 um, at most 172 um | | mean 68 um, at most 172 um |
| setup slack, slow | 0 | +0.337 ns | +0.190 ns | +0.162 ns | +0.226 ns |
| hold slack, fast | 0 | +0.046 ns | +0.043 ns | +0.043 ns | +0.053 ns |
| ECO hold delay cells | | 44 | 16 | 37 | 38 |
| clock skew, clk, slow | | 0.787 ns | 0.872 ns | 1.157 ns | 1.189 ns |
| power on the workload | measured | 54.07 mW | 54.25 mW | 58.64 mW | 59.16 mW |

The following table gives release 1.2's change in each revision, from
the metal-only stage's report and sign-off of the run of commit 435c3e9
(`runs/release_seventh.rst`, sections 3 and 5). The change's setup and
hold are the worst of the touched nets in the stage's own timing, which
reads the block 0.13 ns more pessimistically than sign-off, since it
reads a later revision of the kit's cell Liberty
(`runs/drop_clear_trial.rst`, section 4).

| figure | base 1.2 | final 1.2 |
|---|---|---|
| spares used | 32 and 4 tie-high cells in 5 islands | 33 and 4 tie-high cells in 5 islands |
| logic pins cut | 16 | 16 |
| nets routed again, wire | 67, 605 um before, 5,234 um after | 69, 654 um before, 5,730 um after |
| setup of the changed paths, slow | +1.250 ns at least | +0.659 ns at least |
| hold of the changed paths | +0.334 ns at least | +0.329 ns at least |
| block setup and hold, sign-off | +0.190 ns, +0.043 ns, as release 1.1 | +0.226 ns, +0.053 ns, as release 1.1 |
| power, IR drop | 54.25 mW, 0.110% | 59.17 mW, 0.134% |
| DRC markers, antennas | 0, 0 | 0, 0 |
| metal-only stage | 539 s | 590 s |

The following were not run, or rest on estimates. DRC ran without the
density rules, since the chip adds the metal fill. The macros are black
boxes in DRC and LVS. The IR drop assumes the chip's TopMetal2 straps
every 100 um feeding the block's TopMetal1 (`doc/integration.rst`). The
SRAMs are timed, and their power estimated, with the kit's Liberty views
at each corner. The mutants check leaves two survivors of release 1.1 that change no
port, and assertions in their wrappers answer them
(`runs/mutant_rules.rst`). Its control draw leaves the request
synchronizer's missing reset alive in both revisions of release 1.2. The hold repairs behind the fit accumulator's
clock gate were not removed at their cause, since two fixes were tried
and taken out again (`runs/cts_gate_locality.rst`). The registers behind
that gate and a few others tapped on the trunk hold all of the clock skew
of release 1.1 and 1.2. A pclk reset in the cycle of a taken DROP_COUNT
write leaves a partial clear (review finding DR-41), which the interface
gives as the outcome and which no bench run or gate-level simulation
covers. Commits c77a2e9 and ea79d32 were rebuilt through placement only
(see above).

## Tools

The project needs these installed tools, used where they lie:

- `signoff` (the project's sign-off command; only SIGNOFF PASS is sign-off),
- Yosys with read_slang, OpenROAD and OpenSTA,
- Verilator and Icarus Verilog,
- KLayout (layout picture, GDS),
- Python 3 (standard library only) for the model and the case generator,
- the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.

## Test

The test command is

    make test

which `.ci/run` calls. It runs the model's own checks, then for each
revision the bench, coverage and mutants on release 1.3's RTL through
`signoff run --only lock,design,bench,coverage,mutants`, and the presetn
sweep (`scripts/presetn_sweep`) with its planted fault. Then for each
revision it runs the flow through placement, `signoff run --early` on the
placed database, the project's floorplan check and its planted fault, the
four-state reset check, the noise-table reset check, the scan shift
check, and the spare check with its three planted faults on the placed
database. The locked bench cannot drop presetn inside an APB access, so
the presetn sweep stands in for that test (signoff/pending,
presetn_in_access). CI, which runs `.ci/run` from a clean clone with an
empty home folder, took 15 minutes at commit ea79d32, 33 minutes at
commit 104a133 on a machine busy with two flow runs, and 32 minutes at
commit 861ca66 beside two sign-off runs and a build. `make test` took
about 20 minutes at commit ce652f5 beside two flow runs.

`make signoff` first builds release 1.2's floorplans from its commit
(`make previous-floorplans`, which needs the git history), since the
frozen check holds release 1.3's pins, pin order and outline to them.
It then builds both revisions side by side to GDS and their hand-off
views (`make views`), runs the project's own checks on each database and
netlist (floorplan, spares and their planted faults, four-state reset and
noise-table reset on the synthesized and the final netlist, scan shift,
the presetn sweep and its fault, the views against the DEF, the clock
tree report by region, and for the final revision the macro match with
its planted fault) and the whole `signoff run` of each revision's
configuration. A failing own check stops its revision before its
`signoff run`. At release 1.2 it took 135 minutes at commit ea79d32
(`runs/release_fourth.rst`), 148 at commit b8895d2
(`runs/release_first.rst`), 234 at commit c77a2e9 on a machine shared
with a second build (`runs/release_sixth.rst`), and 114 at commit 435c3e9
alone on the machine (`runs/release_seventh.rst`). For release 1.3 no
run has passed: the third attempt (commit b8b3f3d) took 3 hours
58 minutes alone on the machine, of which the final revision's ECO
rounds took 107 minutes, and ended with the base's failed reset check
and the final revision's setup miss (`runs/release13_trial.rst`,
section 10). `make REVISION=final ...` builds any stage of the final
revision under `build/ddc_channel_final/`.

Release 1.2's metal-only change is rebuilt from its own commit. A
metal-only change of a later release is built with
`make [REVISION=final] CHANGE=NAME`
followed by a target (`change-rtl`, `synth`, `metal-eco`, `views`,
`signoff-revision`). Its RTL is the revision's RTL with `eco/NAME.patch`
applied to a copy, and its layout is the revision's routed database with
`eco/metal/NAME_REVISION.eco` applied by the metal-only stage, which
reconnects pins, reroutes only the touched nets and never adds, moves or
resizes a cell. Everything goes under `build/ddc_channel[_final]_NAME/`,
and `signoff/ddc_channel[_final]_NAME.toml` judges it with a frozen check
of the base layers, pins, pin order and outline against the revision's
routed database (`doc/integration.rst`, section 8). `make metal-eco
ECO_CHANGE=FILE` still applies any change file to the routed base under
`build/ddc_channel_metal_eco/`, as the trial of release 1.1 did.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision with the DROP_COUNT clear, one module per file; `ddc_channel.sv` is the top |
| `eco/` | the final revision as a patch to `rtl/`, applied by make to a copy under `build/`, and a metal-only change file of the release 1.1 trial in `eco/metal/` (release 1.2's change files stand at its commit) |
| `model/` | bit-exact, cycle-exact reference model at the ports, for both revisions, with its checks |
| `tb/`, `tests/cases/` | self-checking bench and the cases that `tests/cases/generate.py` writes from the model (`tests/cases/final/` for the final revision, `drop_clear/` and `final_drop_clear/` where release 1.2's clear changes them) |
| `tests/reset/`, `tests/scan/`, `tests/faults/` | benches of the reset and scan checks, and planted faults |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | one Tcl script per stage, settings by stage, the hand-off views |
| `scripts/` | the project's own checks: floorplan, reset, noise-table reset, presetn sweep, scan, views, macro match, spares, clock tree, GDS layers, and the power and delay-cell breakdowns |
| `signoff/` | sign-off configuration of each revision, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records, the run table and the sign-off figures |

`make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`,
`eco`, `final`, `gds` and `views` build the stages under
`build/ddc_channel/`, each from the checkpoint before it, and a stage is
rebuilt only when the content of one of its inputs changed.
