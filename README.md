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
make.

![Placed ddc_channel](doc/images/ddc_channel_placed.png)

The picture shows the placed base revision: the four histogram macros in
the two northern rows, the delay ring below them, the line buffer and the
noise model on the south edge, and the TopMetal1 supply straps.

## Status

The base RTL is frozen at commit 69fbb3b. From there on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit, and the plan's section 13 lists those made since.

The base revision is signed off. It was taken from RTL to GDS on the
fixed outline with the flow's stage scripts, including two ECO rounds on
the routed database, and the whole `signoff run signoff/ddc_channel.toml` on it gave
SIGNOFF PASS, both modes at every corner, at commit 97695a6
(`runs/signoff_first.rst`). The project's own floorplan, scan shift,
four-state reset and noise-table reset checks pass on the same build, so
signoff/pending holds no row. The hand-off views other than the GDS,
netlist, DEF and SPEF (abstract, timing models, pin file) are not built
yet, and the final RTL drop has not been received.

The following table gives the targets of the statement of work against what
was measured, with the run that measured each figure.

| target | required | measured | run |
|---|---|---|---|
| pairs per cycle | 1.0, never stalled | 1.0 | bench `+test=workload`, whole sign-off run, commit 97695a6 |
| pixel-to-result latency | fixed, at most 3,112 cycles | 3,096, spread 0 | bench `+test=workload`, commit 97695a6 |
| cells | about 30,000 (EVENT_QUEUE_DEPTH 8 to 24) | 29,918 cells without buffers at synthesis, depth 21 (size check) | whole sign-off run, commit 97695a6 |
| pixel clock at slow, 1.08 V, 125 C | 8.333 ns, 250 ps uncertainty, 5% OCV | setup slack +0.337 ns, extracted, 5% OCV | whole sign-off run, commit 97695a6 |
| hold at the fast corner | 50 ps uncertainty | hold slack +0.046 ns at the fast corner, extracted | whole sign-off run, commit 97695a6 |
| port budgets | pixels 3.3, events 4.2, write bus 4.6, APB 9 ns | constrained as specified, met | sign-off sdc and slack checks, commit 97695a6 |
| modes | func and shift, full scan, clock gating | both modes timed at three corners; 8 chains (1015 or 1016 flops on clk, 225 on pclk) | sign-off, `scripts/scan_shift_check` on the final database |
| outline | 3:2, 51% utilization, fixed at RTL freeze | 1,905.12 x 1,270.08 um (2,419,655 um2), 51.0% on the final netlist | `scripts/check_floorplan.tcl` on the final database |
| pin edges and macro rows | as planned | all pass | `scripts/check_floorplan.tcl` on the final database |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | sign-off routing and grid checks |
| static IR drop | 3% per rail | 0.104% (VSS) and 0.094% (VDD) at the assumed feed points | whole sign-off run, commit 97695a6 |
| DRC, LVS, antennas | clean | DRC, LVS and antenna checks pass (density left to the chip) | whole sign-off run, commit 97695a6 |

## Tools

The project needs these installed tools, used where they lie:

- `signoff` (the project's sign-off command; only SIGNOFF PASS is sign-off),
- Yosys with read_slang, OpenROAD and OpenSTA,
- Verilator and Icarus Verilog,
- KLayout (layout picture),
- Python 3 (standard library only) for the model and the case generator,
- the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.

## Test

The test command is

    make test

which `.ci/run` calls. It runs the model's own checks, the bench, coverage
and mutants through `signoff run signoff/ddc_channel.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, `signoff
run --early` on the placed database, the project's floorplan check and its
planted fault, the four-state reset check, the noise-table reset check and
the scan shift check. It took 8 minutes on this machine at 8 threads.

`make signoff` builds every stage to GDS (`make gds`), runs the project's
floorplan, reset, noise-table reset and scan checks on the final database,
then the whole `signoff run signoff/ddc_channel.toml`. Its stages took
about 1 h on this machine, 30 min of it detailed routing, and the sign-off
run 32 min, most of it DRC. It runs outside CI, and has not yet been run
in one piece from a clean checkout.

Clock skew and insertion at the port registers are judged by the sign-off
command's clocks check, so the project has no script of its own for them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ddc_channel.sv` is the top |
| `model/` | bit-exact, cycle-exact reference model at the ports, with its checks |
| `tb/`, `tests/cases/` | self-checking bench and the cases that `tests/cases/generate.py` writes from the model |
| `tests/reset/`, `tests/scan/`, `tests/faults/` | benches of the reset and scan checks, and planted faults |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | one Tcl script per stage, settings by stage |
| `scripts/` | the project's own checks: floorplan, reset, noise-table reset, scan |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records |

`make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`,
`eco`, `final` and `gds` build the stages under
`build/ddc_channel/`, each from the checkpoint before it, and a stage is
rebuilt only when the content of one of its inputs changed.
