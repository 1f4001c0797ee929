# Whitchurch-HDR

Whitchurch-HDR is an interleaved-exposure HDR reconstruction and demosaic engine for a phone ISP,
built as one flat ASAP7 hard macro that runs at 1.0 GHz. It takes an RGGB Bayer stream whose rows
alternate between a long and a short exposure, two 12-bit pixels a beat, scales the short rows to
the long exposure, and refines green and then red and blue with two 5x5 guided-filter stages in one
pass. Full-colour 16-bit RGB leaves two pixels a beat, at a fixed latency. Settings come through an
AXI4-Lite register file on a 500 MHz clock. Nine 256 x 128 SRAMs hold the row buffers and the
refined rows.

![Routed whitchurch_hdr: SRAMs along the south edge, standard cells above them, signal wires over both](runs/18/layout_final.png)

*Final database of run 18 with its signal wires (M1 and the supply grid hidden). The nine SRAMs
stand along the south edge in data-flow order, the standard cells fill the rest of the core, and the
pixel-stream pins are on the north edge, the register slave, clocks, resets and scan on the west
edge.*

## Results

Every figure comes from run 18 (`runs/18_tree_and_hold_before_routing.rst`), made with the flow of
commit 52ea273 on the RTL frozen at e827bba: its whole `signoff run` (`make signoff`, recorded in
`runs/signoff.csv`), the own checks and the scan shift simulation that `make signoff` runs after it,
and the flow's logs. Rows that name another run say so.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, 1,024-pixel lines with 32 idle cycles (`bench_line_cycles`) | at most 1,056 cycles a line | 1,056 on the RTL, and 1,056 in the gate-level workload runs on the final netlist | bench; `gatesim` | met |
| Latency (`bench_latency_cycles`) | at most 4 x 1,056 + 72 = 4,296 | 4,294, the same on the final netlist | bench; `gatesim` | met |
| Lanes (`bench_lanes`) | 1 or 2 | 1 | bench | met |
| Bench against the model's cases | all runs pass | 12 of 12 | whole `signoff run` | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | whole `signoff run` | met |
| Coverage from the bench | 90% of lines and of branches | 98.2% of lines, 100% of branches | whole `signoff run`; `signoff --only coverage` in CI | met |
| Gate-level runs, three random starts and all ones | all runs pass | 12 of 12 on the synthesised and 12 of 12 on the final netlist | whole `signoff run` | met |
| Equivalence of the final netlist to the synthesised one | all proved | 141 outputs, 18,028 registers, 1,251 SRAM inputs | whole `signoff run` | met |
| Four-state reset run: no control output unknown after reset | none unknown | none in 407 cycles after a 32-cycle reset (two cycles of unknown `m_axis_tuser` and `m_axis_tlast` after a 16-cycle one) | `scripts/four_state_sim.sh` | met, with the reset length in the interface specification |
| Scan shift through every chain | all 16 chains pass | 16 of 16 (11 of 1,127 flops, 5 of 1,126) on the final netlist | `scripts/scan_shift_sim.sh` | met |
| Cells at synthesis | at most 150,000 logic cells | 129,539 (125,772 logic cells); 140,974 cells placed in the final database | whole `signoff run` | met; the specification's Size section explains the plan's 50,000 |
| Die outline at RTL freeze | at most 57,320 um2 | 57,318 um2 (338.58 x 169.29 um) | whole `signoff run` | met |
| Setup, `func` and `shift`, SS / TT / FF | not negative | `func` +1.7 / +141.9 / +195.2 ps; `shift` +4,429 / +4,589 / +4,667 ps | whole `signoff run` | met |
| Hold, `func` and `shift`, SS / TT / FF | not negative | +13.2 / +11.5 / +3.0 ps in both modes | whole `signoff run` | met (run 16: -3.6 ps at TT, -5.7 ps at FF) |
| Clock-pin slew at TT | at most 60 ps | 46.9 ps at most, no pin over | whole `signoff run` | met |
| Port-register skew, `clk` | within 50 ps of the mean | SS 84.9 ps (22 of 215 registers over), TT 61.1 ps (3 over), FF 47.7 ps; `u_stream_out.port_valid` the farthest | whole `signoff run` | missed at SS and TT (run 16: 59.0 ps at SS) |
| Port-register skew, `lite_clk` | within 100 ps of the mean | 4.4 ps at SS | whole `signoff run` | met |
| Slew and capacitance | Liberty's and the SDC's 320 ps | none over (worst 294.5 ps at SS) | whole `signoff run` | met |
| `lite_clk` against `clk` at the crossing registers | within 30 ps | -10.2 ps | `scripts/own_checks.sh` | met |
| Global clock skew at SS, `clk` (own check) | about 80 ps | 131.9 ps over 17,898 registers (337 to 469 ps); `lite_clk` 8.2 ps over 129 | `scripts/own_checks.sh` | missed |
| Clock insertion delay, `clk` at SS | about 300 ps | 382 ps mean (337 to 469) | `scripts/own_checks.sh` | missed |
| Arithmetic flop fanout | at most 24 loads | 9 | `scripts/own_checks.sh` | met |
| SLVT share | at most 35% of cells | 9.0% | `scripts/own_checks.sh` | met |
| Utilisation of the routed core | at most 70% (own check) | 57.0% | `scripts/own_checks.sh` | met |
| Detailed routing | no marker | 0 after seven passes of the route stage and five of the ECO's full reroute; 690.7 mm of wire | flow logs | met |
| DRC, LVS, routing | clean | 0 DRC violations, no open or short; the kit has no antenna rules | whole `signoff run` | met |
| Static IR drop with the SRAMs at 3 mW each | at most 2% | 1.72% (VDD), 1.58% (VSS) | whole `signoff run` | met |
| Power, workload activity, `func`, TT | reported | 116.5 mW | whole `signoff run` | reported |
| Peak memory of `make signoff` | under 40 GB (aim) | 43.5 GB in the route stage's router, 42.5 GB in the ECO's; run 19 (sparser follow-pin cuts): 33.2 GB in the route stage, not measured over a whole run | flow logs | missed in run 18; open |
| Time of `make signoff` from an empty build folder | within 5 hours (aim) | run 19: 4 h 28 min to the end of the ECO, then stopped at the ECO's full reroute; run 18's stages add up to about 6 h 55 min (below) | flow logs | missed |

## Status

**Not signed off.** Run 18's whole sign-off run (`make signoff`) passes every group except two. Its
`clocks` group misses the `clk` port-register skew at SS and TT, and its `slack` group failed only
because the pending list still held the hold rows of run 16, which nothing fails any more; those
rows are gone. Hold is met at every corner in both modes, and so are setup, clock-pin slew, pin
slew and capacitance, DRC, LVS, IR drop and the checks of function. The release run (`signoff run
--release` on the same build) read SIGNOFF FAIL with 28 groups passed and `clocks` failed on the
two open port-skew items, since a release allows nothing open.

The port-register miss comes from the ECO on the routed database. One leaf net of the `clk` tree
(`clknet_4_13_0_clk_regs`, four registers and a dummy load, driven from one corner about 75 um from
the port register `u_stream_out.port_valid`) read 70.1 ps of slew at SS on the extracted route, so
the ECO split it and put that register behind a buffer of its own, 85 ps after the port registers'
mean. (Run 18's record first called it a trunk net; the four buffers on it in the final database
were the ECO's.)

Open, each in `signoff/pending` with its figure and cause: `clk` port skew at SS and TT, clock
insertion (382 ps against an aim of about 300) and global skew (131.9 ps against about 80), CI time
(26.8 minutes against 20), the ECO stage (an ECO costs a full reroute of about two hours, since the
incremental route failed on run 18's ECO), the peak memory of detailed routing (43.5 GB against
40) and the time of a clean `make signoff` (about 6 h 55 min against 5 hours). The memory is held
by the router, which keeps a design-rule checker of every shape for each worker of a batch that
covers the die, and the time is set by two full routes (*Physical flow*, section Time and memory).
The sparser M1 to M2 follow-pin connection of run 19 brought the router to 32.4 GB; a whole run
with it has not ended yet.

**Run 19** (flow 54a6e70, `runs/19_one_clean_make_signoff.rst`) is the first `make signoff` from an
empty build folder. It joins the M1 and M2 follow-pin rails with one V1 cut every 0.54 um, which
took the router's peak from 43.5 GB to 32.4 GB at the same time, and it centres the drivers of
slow clock nets that clock a port register, so that the ECO no longer split them (43.5 ps at most
on the extracted route, against 70.1 ps in run 18). Its ECO still found a hold miss at SS (-2.66 ps
on an input-port path), four slew misses on one 97 um net and a clock-gate net at 50.4 ps, so it
changed the block; the full reroute that follows could not have ended with the sign-off run within
the session and was stopped after 4 h 28 min of the run. The flow after it repairs each of those
three causes before routing (more hold uncertainty at the input-port registers, a 20% slew margin
at global route, no ECO split of a net that drives a clock gate); those fixes have not been run
through the flow yet. Run 19 made no sign-off figure, so the results above stay run 18's.

**Release 1.0** is commit b93fd13: run 18's design and flow with the record of its release run,
verdict SIGNOFF FAIL with the open items listed. It is not signed off. `make handoff` wrote its
views from run 18's final database, and the pin-order check passed.

**RTL freeze.** The RTL is frozen at commit e827bba; `rtl/` has not changed since. The die outline
at freeze is 338.58 x 169.29 um (core 334.26 x 167.13 um, 2:1 with the long edge north), which the
limits hold as a goal of at most 57,320 um2.

## Building and testing

The project needs these tools on the machine: **`signoff`** (the sign-off command that judges every
result), OpenROAD with OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog,
OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME` (default `/opt/orfs/flow`), GNU make
and Python 3.11 (standard library only).

The test command, which continuous integration runs after `scripts/ci_install.sh`:

```sh
make ci
```

It runs the model's tests and the check that the committed bench cases match the model, the unit
tests, `signoff run signoff/whitchurch_hdr.toml --only lock,design,bench,mutants,coverage` and the
four-state reset run with its self-test beside the flow through global placement (`make place`,
which fails on an unconstrained endpoint, an SDC query that matches nothing, an illegal macro or an
unconnected supply). Then, side by side on the placed database: `signoff run --early`, the floorplan
check (`make check-floorplan`), and the self-tests that show the floorplan check, the placement
checks, the scan shift simulation and the pin-order check failing on bad inputs. Each step's log is
in `build/ci/`. A clean clone of commit a7c881c passed 17 of 17 steps in 26.8 minutes, of which
`make place` took 21.8.

`make signoff` builds the layout from a clean checkout to the GDS and runs `signoff run
signoff/whitchurch_hdr.toml` on it with `--record`, with the project's own checks beside it
(`scripts/own_checks.sh`: four-state reset run, arithmetic flop fanout, SLVT share, utilisation,
clock insertion and global skew, `lite_clk` balance) and the scan shift simulation
(`scripts/scan_shift_sim.sh`). The Makefile runs the flow at 12 threads (`NUM_CORES`). The stages and
their time and memory in run 18:

| Stage | Time | Peak memory |
|---|---|---|
| synthesis and floorplan | 7 minutes | 1.9 GB |
| placement and its repairs (`place`, `detail-place`, `repair-place`) | 22 minutes | 2.3 GB |
| clock tree, taps, split, port balance, scan order and repair (`cts`) | 34 minutes | 3.0 GB |
| global route and its repair (`grt`) | 47 minutes | 4.5 GB |
| detailed route and fill cells (`route`) | 2 h 3 min | 43.5 GB |
| ECO check on the extracted route (`eco`) | 10 minutes | 4.7 GB |
| full reroute after an ECO repair (`eco-route`) | 2 h 3 min | 42.5 GB |
| finishing (`finish`) | 4 minutes | 3.6 GB |
| whole sign-off run, own checks and scan shift simulation | 45 minutes | 12.7 GB |

The machine needs 48 GB for detailed routing. `make handoff` writes the hand-off views and the
pin-order file to `build/flow/handoff/` and checks the pin order. Other targets: `make synth`, `make
floorplan`, `make place`, `make detail-place`, `make repair-place`, `make cts`, `make grt`, `make
route`, `make eco`, `make eco-route`, `make finish`, `make placed-timing`, `make picture`. The flow
writes under `build/flow`; make `build` a link to a scratch folder if you like. See the *Physical
flow* document for the stages and their inputs.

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
