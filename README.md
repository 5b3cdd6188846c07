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

The picture shows the routed base revision of release 1.2.1, from its
`make signoff` of commit 617602d (`runs/release_1_2_1.rst`, section 9):
the four histogram macros in the two northern rows with the histogram
channel between them, the delay ring below them, the line buffer and the
noise model on the south edge, the write bus's column in the middle on
Metal5, the signal wiring (Metal2 blue, Metal3 red, Metal4 and Metal5
green) and the TopMetal1 supply straps.

## Status

Release 1.2.1 is the current release, at commit 617602d. It fixes three
defects at the ports in both revisions:

- A band abandoned by a framing error never takes the fits of the band
  256 sequence numbers earlier. The abandon clears the valid bit of
  every fit-bank entry that holds the band's tag, so none of its pixels
  gives an event (`doc/interface.rst`, section 3.3).
- FRAMING_ERROR, FRAMING_ERRORS, IGNORED_STARTS and SWATH_COUNT change at
  the same clk edge as SWATH_ACTIVE and BUSY, so no STATUS read shows a
  swath stopped by an error with FRAMING_ERROR at 0 (sections 3.3 and
  6.2).
- The register crossing's reply has no rst_n reset and loads only as the
  acknowledge rises, so an access that completes after rst_n falls
  returns its read data or PSLVERR, never PSLVERR 0 with data 0
  (section 7.1).

Its RTL also carries release 1.2's DROP_COUNT clear and the fix of review
finding DR-41: a presetn reset during an APB write leaves every clk-domain
register written whole or unchanged (section 7.2). The bench's
boundaries, framing and resets runs each hold one of the three defects
and fail on the RTL before the fixes (commit d6ced72), and all 12 runs
pass on both revisions of the release (`runs/release_1_2_1.rst`,
section 1).

Release 1.2.1 is built at every layer, inside release 1.2's outline and
with its pins, pin order and macro placement, so the chip orders every
mask again. scan_out is gated with scan_en in both revisions, so it holds
0 in function mode. A clean `make signoff SIGNOFF_FLAGS=--record` of
commit 617602d, from a new clone with an empty build folder, took 125
minutes and gave SIGNOFF PASS for both revisions: 31 checks passed for
the base and 30 for the final revision, with the frozen check finding
release 1.2's pins, pin order and outline. Every own check passed on both
(`runs/release_1_2_1.rst`, section 9), and `runs/signoff.csv` holds the
run's recorded figures.

The following table gives the releases and the commit that rebuilds
each.

| release | commit | rebuilt by | record |
|---|---|---|---|
| 1.2.1 | 617602d | `git checkout 617602d && make signoff` | `runs/release_1_2_1.rst`, section 9 |
| 1.2 | 435c3e9 | `git checkout 435c3e9 && make signoff` | `runs/release_seventh.rst` |
| 1.1 | c77a2e9 | `git checkout c77a2e9 && make signoff` | `runs/release_sixth.rst` |
| 1.0 | ea79d32 | `git checkout ea79d32 && make signoff` | `runs/release_fourth.rst` |

Release 1.2 made the DROP_COUNT clear in metal only on release 1.1's
base layers (nine masks, Metal1 to Metal5 and Via1 to Via4). Its patch,
change files, sign-off configurations and design files
(`eco/drop_clear.patch`, `eco/metal/drop_clear_base.eco`,
`eco/metal/drop_clear_final.eco`, `signoff/ddc_channel*_drop_clear.toml`,
`design*_drop_clear.json`) stay in the tree and run at commit 435c3e9.
The RTL at HEAD carries the clear, so no build or CI step applies them.
Release 1.1 added 78 islands of spare cells to both revisions
(`runs/release_sixth.rst`), and release 1.2.1 places them anew where the
plan puts them, all free (spare check of the run of 617602d).

Release 1.3, which recovers clock skew, hold delay cells and power at
their causes (`doc/plan.rst`, section 16), is not released. Its flow
stands at commit d6ced72 (`runs/release13_trial.rst`), on release 1.2's
RTL without release 1.2.1's fixes. No run of
it has passed: its final revision missed setup by 0.347 ns in the third
attempt, and power, skew and delay cells have each been missed by every
attempt (`signoff/pending`). The following table gives its targets
against release 1.2 on the reference Liberty, with the best figure of
release 1.3 so far and the run that gave it (`runs/release13_trial.rst`,
sections 8 to 10).

| target | required | release 1.2, base / final | release 1.3 best so far, base | run | release 1.3 final, third attempt |
|---|---|---|---|---|---|
| register skew, slow | at most 0.50 ns | 0.872 / 1.189 ns | 0.736 ns | run H | 1.316 ns |
| hold delay cells | at most half of release 1.2's (683 / 617) | 1,366 / 1,234 | 740 | run L | 865 |
| power on the workload | at least 10% lower: 48.8 / 53.2 mW | 54.59 / 59.55 mW | 50.37 mW (7.7% lower) | run L | 58.18 mW (2.3% lower) |
| setup at slow, both modes | not below release 1.2's | +0.060 / +0.063 ns (func) | +0.374 ns | base trial | -0.347 ns |
| hold at fast, both modes | not below release 1.2's | +0.0331 / +0.0312 ns | +0.0441 ns | second attempt | +0.0443 ns |

The base RTL is frozen at commit 69fbb3b, and the plan's section 13 lists
the changes made since, each with its reason.

The following table gives the targets of the statement of work against
what was measured. Every figure comes from the `make signoff` of commit
617602d, release 1.2.1.

| target | required | base | final | measured by |
|---|---|---|---|---|
| pairs per cycle | 1.0, never stalled | 1.0 | 1.0 | bench `+test=workload` |
| pixel-to-result latency | fixed, at most 3,112 cycles | 3,096, spread 0 | 3,096, spread 0 | bench `+test=workload` |
| cells | about 30,000 (EVENT_QUEUE_DEPTH 8 to 24), final about 8% more | 30,163 without buffers and ties, depth 21 | 32,934 (+9.2%) | sign-off size check |
| stale fits, STATUS at a framing error, replies through rst_n | interface sections 3.3, 6.2 and 7.1 | boundaries, framing and resets runs pass | the same | bench |
| pixel clock at slow, 1.08 V, 125 C | 8.333 ns, 250 ps uncertainty, 5% OCV | setup slack +0.403 ns | setup slack +0.299 ns | sign-off slack check |
| hold at the fast corner | 50 ps uncertainty | hold slack +0.023 ns | +0.025 ns | sign-off slack check |
| port budgets | pixels 3.3, events 4.2, write bus 4.6, APB 9 ns | met, port skew 0.222 ns of 0.5 | met, port skew 0.257 ns | sign-off sdc, slack and clocks checks |
| clock slew | 150 ps at typical (locked) | 99 ps | 147 ps | sign-off clocks check |
| slew, capacitance, fanout | cell and macro limits | met | met | sign-off electrical check |
| modes | func and shift, full scan, clock gating | both modes at three corners, 8 chains | both modes at three corners, 8 chains | sign-off, `scripts/scan_shift_check` |
| reset | no control output unknown after reset | met on both netlists | met on both netlists | `scripts/reset_xcheck` |
| outline | 3:2, 51% (base) and about 55% (final) utilization, never grows | 1,905.12 x 1,270.08 um, 51.1% | same outline, 55.0% | `scripts/check_floorplan.tcl` on the final database |
| pins, macros | final equal to base, both equal to release 1.2 | equal to release 1.2 | equal to release 1.2 and the base | sign-off frozen check, `scripts/check_macro_match.tcl` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met | sign-off routing and grid checks |
| static IR drop | 3% per rail | 0.132% | 0.113% | sign-off ir check, assumed feed points |
| power on the workload | measured | 54.29 mW | 59.97 mW | sign-off power check |
| DRC, LVS, antennas | clean | clean (density left to the chip) | clean (density left to the chip) | sign-off drc, lvs, antenna checks |

The following were not run, or rest on estimates. DRC ran without the
density rules, since the chip adds the metal fill. The macros are black
boxes in DRC and LVS. The IR drop assumes the chip's TopMetal2 straps
every 100 um feeding the block's TopMetal1 (`doc/integration.rst`). The
SRAMs are timed, and their power estimated, with the kit's Liberty views
at each corner. The mutants check leaves two survivors of release 1.1
that change no port, and assertions in their wrappers answer them
(`runs/mutant_rules.rst`). Its control draw leaves the request
synchronizer's missing reset alive in both revisions. The model applies
a STATUS write that the clk domain takes at the edge of a framing error
after the error, so it clears FRAMING_ERROR where the RTL and interface
section 8 keep it set; no bench case lets the two meet. The reply
registers of the register crossing are unknown from power-up until the
first access is answered, and no gate-level simulation with an access
after reset was run. The hold repairs behind the fit accumulator's clock
gate were not removed at their cause (`runs/cts_gate_locality.rst`), and
the registers behind that gate and a few others tapped on the trunk hold
most of the clock skew. The flow times the slow and fast corners only,
so a clock slew over the limit at typical after the ECO rounds is seen
first by sign-off. The flow's own limit report lists as over the fanout
limit the nets that pass it only through antenna diodes, which sign-off
does not count and the ECO rounds leave alone. The final revision's
clock slew at typical is 147 ps against the limit of 150 ps, at the
clock pin of u_apb_regs.ctrl_enable in the release run, so little margin
is left. Release 1.2's GDS was not rebuilt for a layer by layer
comparison with release 1.2.1.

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
revision the bench, coverage and mutants on the RTL through
`signoff run --only lock,design,bench,coverage,mutants`, and the presetn
sweep (`scripts/presetn_sweep`) with its planted fault. Then for each
revision it runs the flow through placement, `signoff run --early` on the
placed database, the project's floorplan check and its planted fault, the
four-state reset check, the noise-table reset check, the scan shift
check, and the spare check with its three planted faults on the placed
database. The bench cannot drop presetn inside an APB access, so
the presetn sweep stands in for that test (signoff/pending,
presetn_in_access). CI, which runs `.ci/run` from a clean clone with an
empty home folder, took 15 minutes at commit ea79d32, 33 minutes at
commit 104a133 on a machine busy with two flow runs, and 32 minutes at
commit 861ca66 beside two sign-off runs and a build. `make test` took
about 20 minutes at commit ce652f5 beside two flow runs.

`make signoff` first builds release 1.2's floorplans from its commit
(`make previous-floorplans`, which needs the git history), since the
frozen check holds release 1.2.1's pins, pin order and outline to them.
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
alone on the machine (`runs/release_seventh.rst`). Release 1.2.1's took
125 minutes at commit 617602d beside a niced sign-off trial, and 107, 118
and 113 minutes in its earlier runs (`runs/release_1_2_1.rst`). Release 1.3's
flow at commit d6ced72 took 3 hours 58 minutes in its third attempt
(`runs/release13_trial.rst`, section 10). `make REVISION=final ...` builds any stage of the final
revision under `build/ddc_channel_final/`.

Release 1.2's metal-only change is rebuilt from its own commit 435c3e9. A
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
| `eco/` | the final revision as a patch to `rtl/`, applied by make to a copy under `build/`; release 1.2's DROP_COUNT clear patch and change files, which run at commit 435c3e9, and a change file of the release 1.1 trial in `eco/metal/` |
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
