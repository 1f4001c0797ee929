# Whitchurch-HDR

Whitchurch-HDR is an interleaved-exposure HDR reconstruction and demosaic engine for a phone ISP,
built as one flat ASAP7 hard macro that runs at 1.0 GHz. It takes an RGGB Bayer stream whose rows
alternate between a long and a short exposure, two 12-bit pixels a beat, scales the short rows to
the long exposure, and refines green and then red and blue with two 5x5 guided-filter stages in one
pass. Full-colour 16-bit RGB leaves two pixels a beat, at a fixed latency. Settings come through an
AXI4-Lite register file on a 500 MHz clock. Nine 256 x 128 SRAMs hold the row buffers and the
refined rows.

![Routed whitchurch_hdr: SRAMs along the south edge, standard cells above them, signal wires over both](runs/20/layout.png)

*Final database of run 20 with its signal wires (M1 and the supply grid hidden). The nine SRAMs
stand along the south edge in data-flow order, the standard cells fill the rest of the core, and the
pixel-stream pins are on the north edge, the register slave, clocks, resets and scan on the west
edge. Run 21 changes only the masters of 24 clock buffers of this layout.*

## Results

Every figure comes from run 22 (`runs/22_clean_make_signoff_with_clock_vt.rst`) unless its row
says otherwise: one `make signoff` from an empty build folder at commit 74db09a (RTL frozen at
e827bba), with the whole `signoff run` (recorded in `runs/signoff.csv`), the own checks and the scan
shift simulation that `make signoff` runs beside it. Its final database is bit for bit run 21's
(`runs/21_clock_vt_stage.rst`: run 20's layout with the clock-vt stage), so its figures equal run
21's. Run 24 (`runs/24_make_signoff_tree_balance.rst`) is the same kind of run at commit 4f0e7c8,
with the tree-stage balance: it closes the own global-skew check and misses IR drop; where the rows
below give a run 24 figure, they say so.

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
| Scan shift through every chain | all 16 chains pass | 16 of 16 (18,027 flops) on the final netlist | `scripts/scan_shift_sim.sh` | met |
| Cells at synthesis | at most 150,000 logic cells | 129,539 (125,772 logic cells); 141,647 cells placed in the final database | whole `signoff run` | met; the specification's Size section explains the plan's 50,000 |
| Die outline at RTL freeze | at most 57,320 um2 | 57,318 um2 (338.58 x 169.29 um) | whole `signoff run` | met |
| Setup, `func` and `shift`, SS / TT / FF | not negative | `func` +0.8 / +139.3 / +211.2 ps; `shift` +4,422 / +4,586 / +4,661 ps; TNS 0 | whole `signoff run` | met |
| Hold, `func` and `shift`, SS / TT / FF | not negative | +6.7 / +4.0 / +3.4 ps in both modes | whole `signoff run` | met, with no ECO repair (run 20: +6.7 / +5.7 / +4.7 ps) |
| Clock-pin slew at TT | at most 60 ps | 40.2 ps at most, no pin over | whole `signoff run` | met |
| Port-register skew, `clk` | within 50 ps of the mean of all `clk` registers | SS 37.2 ps, TT 29.1 ps, FF 25.7 ps; `u_stream_out.port_valid` the farthest | whole `signoff run` | met (run 20, before the clock-vt stage: 61.6 ps at SS) |
| Port-register skew, `lite_clk` | within 100 ps of the mean | 4.4 ps at SS | whole `signoff run` | met |
| Slew and capacitance | Liberty's and the SDC's 320 ps | none over (worst 277.5 ps at SS) | whole `signoff run` | met |
| `lite_clk` against `clk` at the crossing registers | within 30 ps | -0.5 ps | `scripts/own_checks.sh` | met |
| Global clock skew at SS, `clk` (own check) | about 80 ps | 132.3 ps over 17,898 registers (338 to 470 ps); `lite_clk` 8.1 ps over 129. The tree-stage balance at main (run 23) read 44.9 ps over the flip-flops on the global-route estimate, not yet routed | `scripts/own_checks.sh` | missed at 74db09a; met at 4f0e7c8 (run 24: 59.5 ps over 17,898 registers, 362 to 421 ps) |
| Clock insertion delay, `clk` at SS | about 300 ps | 381 ps mean (338 to 470); run 24: 395 ps (362 to 421) | `scripts/own_checks.sh` | missed |
| Arithmetic flop fanout | at most 24 loads | 11 | `scripts/own_checks.sh` | met |
| SLVT share | at most 35% of cells | 9.1% | `scripts/own_checks.sh` | met |
| Utilisation of the routed core | at most 70% (own check) | 57.1% | `scripts/own_checks.sh` | met |
| Detailed routing | no marker | 0 after seven passes of the route stage (run 20); 691.7 mm of wire, 1,236,726 vias | flow logs | met |
| DRC, LVS, routing | clean | 0 DRC violations, no open or short; the kit has no antenna rules | whole `signoff run` | met |
| Static IR drop with the SRAMs at 3 mW each | at most 2% | 1.80% (VDD), 1.82% (VSS); run 24: 1.83% (VDD), 2.07% (VSS, 14.5 mV at one rail stub beside RB0's channel) | whole `signoff run` | met at 74db09a; missed at 4f0e7c8 |
| Power, workload activity, `func`, TT | reported | 116.6 mW (leakage 1.4 mW); run 24: 122.8 mW (leakage 1.5 mW, clock 25.4 mW) | whole `signoff run` | reported |
| Peak memory of `make signoff` | under 40 GB (aim) | 33.0 GB in one process (the router); 40.1 GB in use on the machine, which also ran run 23; run 24: 33.0 GB in one process, 32.8 GB on the machine | `/usr/bin/time -v`, `free` each minute | met |
| Time of `make signoff` from an empty build folder | within 5 hours (aim) | 4 h 46 min 42 s at 12 threads on a machine shared with run 23 (global and detailed route 38 min longer than run 20's on a quiet machine); run 24: 2 h 4 min 49 s on another machine | `/usr/bin/time -v` | met |
| CI time, `.ci/run` on a clean checkout | 20 minutes (aim) | 976 s (16.3 minutes) for commit 74db09a, CI's own run on this machine; 1,153 s (19.2 minutes) for 0fb6f3c on a clean clone; 528 s for 4f0e7c8 on a clean clone with an empty HOME (run 24's machine) | CI; `.ci/run` | met |

## Status

**Signed off (SIGNOFF PASS) at commit 74db09a by one `make signoff` from an empty build folder,
with open aims.** Run 22 (`runs/22_clean_make_signoff_with_clock_vt.rst`) built the block from
scratch in 4 h 46 min 42 s at 12 threads, at most 33.0 GB in one process, and its whole `signoff
run` in the project's checkout read SIGNOFF PASS with 28 groups passed and the lock compared. The
scan shift simulation (16 of 16 chains) and six of the seven own checks pass; the own global-skew
check (132.3 ps against the architecture's 80 ps) fails, so `make signoff` ends with status 1. The
machine also ran run 23 during run 22, which made global and detailed routing 38 minutes longer than
in run 20 on the same inputs; on a quiet machine the run would take about 4 h 10 min (an estimate).

Runs 20 and 21 led there. Run 20 (`runs/20_make_signoff_in_four_hours.rst`) was one `make signoff`
from an empty build folder in 4 h 5 min whose ECO found nothing to repair; it missed only the `clk`
port-register skew at SS (61.6 ps against 50), because sign-off counts from the mean of all `clk`
registers and the tree builder's ungated subtree (`clk_regs`) reached its registers about 40 ps
after the gated ones. Run 21 (`runs/21_clock_vt_stage.rst`) added the `clock-vt` stage between the
ECO route and finishing (`flow/clock_vt.tcl`), which gives the 24 LVT buffers that clock only
ungated `clk` registers their SLVT twins on the routed database (same outline and pins, nothing
routed again): 37.2 ps at SS, 29.1 at TT, 25.7 at FF, with setup and hold met at every corner.

**Main (4f0e7c8) reads SIGNOFF FAIL on IR drop alone.** Since commit 889e614 the tree stage
balances the `clk` tree by static timing (`flow/clock_balance.tcl`; *Floorplan*, "Balance by
static timing"): slow leaf nets are split by copies of their driver, three clock gates are sized
up, the tree's buffers take their SLVT twins, and every branch is delayed to the latest one with
1,067 `BUFx4` buffers (run 23, `runs/23_tree_balance_to_global_route.rst`, judged it at global
route). Run 24 (`runs/24_make_signoff_tree_balance.rst`), one `make signoff` at 4f0e7c8 from an
empty build folder on another machine, took 2 h 4 min 49 s at 12 threads and 33.0 GB at most. Its
own checks pass, all seven: global skew 59.5 ps (was 132.3), insertion 395 ps mean, `lite_clk` +8.3 ps
against `clk`. Sign-off passed 27 groups, with setup +3.1 ps at SS, hold +2.1 ps at FF, `clk` port
skew 25.8 ps at SS and clock-pin slew 40.2 ps, and failed `ir`: 2.07% on VSS against 2%, 14.5 mV at
`clkbuf_2_1_0_u_green_refine.gated_clk`. The cause is in the floorplan: the rows west of RB0's
channel end at x 67.014 um, just short of an M5 strap pair (x 67.20 / 67.39 um), so the last 5.2 um
of their rails is fed from one end, and the balanced tree's extra clock power (19.0 to 25.4 mW)
puts two level-2 clock buffers at that tip over the limit; every other point reads at most 1.6%.
The fix (rows that reach past the strap pair, or straps inside the rows, at every row end beside an
SRAM) changes the floorplan and every later stage and has not been run. So 74db09a stays the
signed-off commit, and main's flow closes the global skew but not IR drop.

Open: IR drop at main (2.07%, one attempt, cause traced, fix not run); clock insertion (395 ps at
main, 381 ps at 74db09a, against an aim of about 300) misses; and an ECO that changes the block
still costs a full reroute (runs 20, 22 and 24 left it nothing to repair). Clock insertion and the
ECO are in `signoff/pending` with their figures, causes and attempts; IR drop is not, since it has
had one attempt. The flow's tree report and port balance count port registers from their own mean,
while sign-off counts from the mean of all the clock's registers.

**Release 1.0** is commit b93fd13: run 18's design and flow with the record of its release run,
verdict SIGNOFF FAIL with the open items listed. It is not signed off. `make handoff` wrote its
views from run 18's final database, and the pin-order check passed. `make handoff` wrote the views
again from run 21's final database (GDS, LEF, netlist, SPEF, SS/TT/FF Liberty, SDCs; 4 min 35 s),
and the pin-order check passed. No release run (`signoff run --release`) was made on it.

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
in `build/ci/`. CI's run of `.ci/run` on a clean checkout of commit 74db09a passed in 976 s
(16.3 minutes) on this machine, and `.ci/run` on a clean clone of commit 0fb6f3c, with an empty
`HOME`, passed 17 of 17 steps in 1,153 s (19.2 minutes); a clean clone of commit a7c881c had taken 26.8 minutes on a machine
shared with a tree run, of which `make place` took 21.8.

`make signoff` builds the layout from a clean checkout to the GDS and runs `signoff run
signoff/whitchurch_hdr.toml` on it with `--record`, with the project's own checks beside it
(`scripts/own_checks.sh`: four-state reset run, arithmetic flop fanout, SLVT share, utilisation,
clock insertion and global skew, `lite_clk` balance) and the scan shift simulation
(`scripts/scan_shift_sim.sh`). The Makefile runs the flow at 12 threads (`NUM_CORES`). The stages and
their time and memory in run 20 (the clock-vt stage in run 21):

| Stage | Time | Peak memory |
|---|---|---|
| synthesis and floorplan | 7 minutes | 1.9 GB |
| placement and its repairs (`place`, `detail-place`, `repair-place`) | 26 minutes | 2.3 GB |
| clock tree, taps, split, port balance, scan order and repair (`cts`) | 28 minutes | 3.0 GB |
| global route and its repair (`grt`) | 46 minutes | 4.5 GB |
| detailed route and fill cells (`route`) | 1 h 38 min | 33.0 GB |
| ECO check on the extracted route (`eco`; it passed the block on) | 4 minutes | 4.2 GB |
| full reroute after an ECO repair (`eco-route`; not needed in run 20) | about 2 h (run 18) | 42.5 GB (run 18) |
| Vt balance of the ungated `clk` subtree (`clock-vt`) | 5 minutes | not measured |
| finishing (`finish`) | 4 minutes | 3.6 GB |
| whole sign-off run, own checks and scan shift simulation | 33 minutes | 23.8 GB (machine) |

Run 22 measured the whole target from an empty build folder: 4 h 46 min 42 s on a machine shared
with run 23 (`runs/22/stage_times.txt`). The tree stage at main also balances the tree; run 23 took
55 minutes for it at 4 threads beside run 22, not timed at the Makefile's 12.

The machine needs about 34 GB for detailed routing, and 48 GB if an ECO forces the full reroute. `make handoff` writes the hand-off views and the
pin-order file to `build/flow/handoff/` and checks the pin order. Other targets: `make synth`, `make
floorplan`, `make place`, `make detail-place`, `make repair-place`, `make cts`, `make grt`, `make
route`, `make eco`, `make eco-route`, `make clock-vt`, `make finish`, `make placed-timing`, `make picture`. The flow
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
