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
commit.

The base revision is not signed off, and no whole `signoff run` has been
made yet. The RTL, the reference model and the self-checking bench are
complete, and the bench, coverage and mutant checks pass. The flow runs
from RTL through placement in CI, and the early sign-off run passes on the
placed database. The clock tree meets setup and hold; global routing has
no overflow but its repair step leaves -0.499 ns of setup and -0.332 ns of
hold (`runs/backend_first.rst`). A detailed route of that database came
down to 3 violations and was stopped unfinished. The GDS, the whole sign-off run,
IR drop, DRC and LVS are the next work, and every target that they measure
is open until then.

The following table gives the targets of the statement of work against what
was measured, with the run that measured each figure.

| target | required | measured | run |
|---|---|---|---|
| pairs per cycle | 1.0, never stalled | 1.0 | bench `+test=workload`, `signoff --only bench` |
| pixel-to-result latency | fixed, at most 3,112 cycles | 3,096, spread 0 | bench `+test=workload` |
| cells | about 30,000 (EVENT_QUEUE_DEPTH 8 to 24) | 30,017 logic cells at synthesis, depth 21 | `runs/synth_queue_depth.rst`, commit 69fbb3b |
| pixel clock at slow, 1.08 V, 125 C | 8.333 ns, 250 ps uncertainty, 5% OCV | placed -0.159 ns (ideal clocks, trial target -0.42 ns); after the tree +0.154 ns; global route -0.499 ns | `runs/place_first.rst`, `runs/backend_first.rst` |
| hold at the fast corner | 50 ps uncertainty | after the tree +0.048 ns; global route -0.332 ns | `runs/backend_first.rst`, open |
| port budgets | pixels 3.3, events 4.2, write bus 4.6, APB 9 ns | constrained as specified | `signoff --early`, sdc PASS |
| modes | func and shift, full scan, clock gating | 8 chains (7 clk, 1 pclk), 63 clock gates | `make check-scan` |
| outline | 3:2, 51% utilization, fixed at RTL freeze | 1,905.12 x 1,270.08 um (2,419,655 um2), 50.8%, fixed | `doc/plan.rst` section 9.1, RTL freeze at 69fbb3b |
| pin edges and macro rows | as planned | all pass | `make check-floorplan` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | placed design passes | `make check-floorplan` |
| static IR drop | 3% per rail | not run | open |
| DRC, LVS, antennas | clean | not run | open |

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
planted fault, the four-state reset check and the scan shift check. It
took 12 to 20 minutes on this machine at 8 threads.

`make signoff` builds every stage to GDS (`make gds`), runs the project's
floorplan, reset and scan checks on the final database, then the whole
`signoff run signoff/ddc_channel.toml`. It takes hours and runs outside CI.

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
| `scripts/` | the project's own checks: floorplan, reset, scan |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records |

`make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`,
`final` and `gds` build the stages under
`build/ddc_channel/`, each from the checkpoint before it, and a stage is
rebuilt only when the content of one of its inputs changed.
