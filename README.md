# Whitchurch-HDR

Whitchurch-HDR is an interleaved-exposure HDR reconstruction and demosaic engine for a phone ISP,
built as one flat ASAP7 hard macro that runs at 1.0 GHz. It takes an RGGB Bayer stream whose rows
alternate between a long and a short exposure, two 12-bit pixels a beat, scales the short rows to
the long exposure, and refines green and then red and blue with two 5x5 guided-filter stages in one
pass. Full-colour 16-bit RGB leaves two pixels a beat, at a fixed latency. Settings come through an
AXI4-Lite register file on a 500 MHz clock. Nine 256 x 128 SRAMs hold the row buffers and the
refined rows.

![Placement density of whitchurch_hdr at global route: SRAMs along the south edge, stream pins on the north edge](runs/13/layout.png)

*Placement density at global route (run 13 in `runs/`). The nine SRAMs stand along the south edge in
data-flow order; the pixel-stream pins are on the north edge, the register slave, clocks, resets and
scan on the west edge.*

## Status

The RTL, the reference model, the testbench and the flow through clock trees and global routing are
built, and the flow's stages for detailed routing, the GDS, the hand-off views and a whole sign-off
run (`make signoff`) are in place. Detailed routing of the 151,000-cell block did not finish in the
time of run 13, so there is no final database, GDS or whole sign-off run, and the design is **not
signed off**.

**RTL freeze.** The RTL is frozen at commit e827bba; `rtl/` has not changed since. Later RTL changes
need a reason from a report, a review or a failing test. The die outline at freeze is
338.58 x 169.29 um (core 334.26 x 167.13 um, 2:1 with the long edge north), which a starting
utilisation of 54% gives for the synthesised cells with scan flops and the nine SRAMs (53.8%).

Layout figures come from run 13 (`runs/`), made from commit a8a52e9, unless the row names another
run; bench, mutant and coverage figures from `signoff run` in the CI run of commit 8d898ba.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, 1,024-pixel lines with 32 idle cycles (`bench_line_cycles`) | at most 1,056 cycles a line | 1,056 | bench, workload run | met |
| Latency (`bench_latency_cycles`) | at most 4 x 1,056 + 72 = 4,296 | 4,294 | bench, workload run | met |
| Lanes (`bench_lanes`) | 1 or 2 | 1 | bench | met |
| Bench against the model's cases | all runs pass | 12 of 12 | `signoff --only bench` | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | `signoff --only mutants` | met |
| Coverage from the bench | 90% of lines and of branches | 98.2% of lines, 100% of branches | `signoff --only coverage`, in CI | met |
| Gate-level runs, three random starts and all ones | all runs pass | 12 of 12 on the synthesised netlist | whole `signoff run`, run 10 | met on the synthesised netlist; the final netlist is not built |
| Four-state reset run: no control output unknown after reset | none unknown | none in 407 cycles after a 32-cycle reset (two cycles of unknown `m_axis_tuser` and `m_axis_tlast` after a 16-cycle one) | `scripts/four_state_sim.sh` | met, with the reset length in the interface specification |
| Scan shift through every chain | all 16 chains pass | 16 of 16 (11 of 1,127 flops, 5 of 1,126) on the global-route netlist of run 13, and on run 11's placed, clock-tree and global-route netlists | `scripts/scan_shift_sim.sh` | met before detailed routing |
| Cells at synthesis | plan 50,000; at most 150,000 logic cells | 129,539 (125,772 logic cells) | `signoff --only size`, run 07 | within the limit, 2.6 times the plan |
| Utilisation at floorplan, 2:1 outline | 54% | 54.3% with the SRAMs on the tracks, die 338.58 x 169.29 um | `make check-floorplan` | met |
| Setup at SS after placement repair, ideal clocks | not negative | +1.2 ps (-72.3 ps before it) | flow's report | met |
| Setup and hold after the clock tree and global route, SS and FF together | not negative | setup -0.001 ps, hold +10.0 ps after the flow's repair | flow's report at global route | nearly met; sign-off's figures need the routed database |
| SRAM clock lead over its launching registers at FF | at least 58 ps | 59.0 to 69.3 ps | `flow/clock_taps.tcl` | met |
| `lite_clk` against `clk` at the crossing registers | within 30 ps | -23.9 ps | `scripts/own_checks.sh` on the tree | met (placement estimates) |
| Skew at the port registers | within 30 ps of their mean | 21.6 ps (`clk`), 4.2 ps (`lite_clk`) | `scripts/own_checks.sh` on the tree | met (placement estimates) |
| Clock insertion delay | about 300 ps | 491 ps (platform estimate), 447.9 ps (M5 estimate) at SS | own check, `flow/clock_taps.tcl` | missed |
| Arithmetic flop fanout | at most 24 loads | 9 | own check on the tree | met |
| SLVT share | at most 35% of cells | 8.5% | own check on the tree | met |
| Global route | no overflow | 0, 17.1% of tracks | flow | met |
| Detailed routing, DRC, LVS, antenna, power, IR drop, timing in `func` and `shift` at SS, TT and FF | clean | not finished | run 13 | open |

Every check of a whole sign-off run that cannot pass yet stands in `signoff/pending` with its reason,
and so do the project's own open targets (cell count against the plan, CI time, clock insertion
delay, routing run time).

## Building and testing

The project needs these tools on the machine: **`signoff`** (the sign-off command that judges every
result), OpenROAD with OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog,
OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME` (default `/opt/orfs/flow`), GNU make
and Python 3.11 (standard library only).

The test command, which continuous integration runs after `scripts/ci_install.sh`:

```sh
make ci
```

It runs, in order and with a summary at the end: the model's tests and the check that the committed
bench cases match the model; the unit tests; `signoff run signoff/whitchurch_hdr.toml --only
lock,design,bench,mutants,coverage`; the four-state reset run with its self-test; the flow through
global placement (`make place`), which fails on an unconstrained endpoint, an SDC query that matches
nothing, an illegal macro or an unconnected supply; `signoff run --early` on the placed database; the
floorplan check (`make check-floorplan`); and the self-tests that show the floorplan check, the
placement checks and the scan shift simulation failing on bad inputs. A clean clone of commit 8d898ba
took about 30 minutes on 8 cores, before the four-state and scan shift self-tests (about 5 minutes)
were added.

`make signoff` builds the layout from a clean checkout to the GDS (about 4 hours with
`NUM_CORES=12`), runs `signoff run signoff/whitchurch_hdr.toml` on it with `--record`, then the
project's own checks (`scripts/own_checks.sh`: four-state reset run, arithmetic flop fanout, SLVT
share, utilisation, clock insertion and port-register skew, `lite_clk` balance) and the scan shift
simulation (`scripts/scan_shift_sim.sh`). `make handoff` writes the hand-off views to
`build/handoff/`. Other targets: `make synth`, `make floorplan`, `make place`, `make detail-place`,
`make repair-place`, `make cts`, `make grt`, `make route`, `make finish`, `make placed-timing`,
`make picture`. The flow writes under `build/flow`; make `build` a link to a scratch folder if you
like. See the *Physical flow* document for the stages and their inputs.

## Contents

| Path | What |
|---|---|
| `doc/` | specification, interface, integration notes, design review, model, verification, floorplan, flow |
| `model/` | bit-exact reference model and the generator of the bench cases |
| `rtl/` | the design, one module a file |
| `tb/`, `tests/` | the testbench, its cases (generated by `model/gen_cases.py`) and the unit tests |
| `sim/` | the project's model of `fakeram_256x128` |
| `constraints/` | the SDC for `func` and `shift` |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | test runners, the floorplan check, timing report, layout picture, CI |
| `signoff/` | the specification's limits, the sign-off configuration and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
