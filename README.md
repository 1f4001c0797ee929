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
edge. The signed-off layout of run 25 keeps this floorplan; its density view is
`runs/25/layout.png`.*

## Results

Every figure comes from run 25 (`runs/25_make_signoff_row_ends.rst`) unless its row says
otherwise: one `make signoff` from an empty build folder at commit b89e873 (RTL frozen at e827bba),
with the whole `signoff run` (recorded in `runs/signoff.csv`), the own checks and the scan shift
simulation that `make signoff` runs beside it. Runs 22 (74db09a, the previous signed-off commit) and
24 (4f0e7c8) are the same kind of run on earlier flows; where a row gives their figures, it says so.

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
| Cells at synthesis | at most 150,000 logic cells | 129,539 (125,772 logic cells); 140,929 cells placed in the final database | whole `signoff run` | met; the specification's Size section explains the plan's 50,000 |
| Die outline at RTL freeze | at most 57,320 um2 | 57,318 um2 (338.58 x 169.29 um) | whole `signoff run` | met |
| Setup, `func` and `shift`, SS / TT / FF | not negative | `func` +20.0 / +153.5 / +215.0 ps; `shift` +4,410 / +4,577 / +4,670 ps; TNS 0 | whole `signoff run` | met |
| Hold, `func` and `shift`, SS / TT / FF | not negative | +12.3 / +4.4 / +1.0 ps in both modes, all three on one scan path into RB0's read-data register | whole `signoff run` | met, with no ECO repair; +1.0 ps at FF is the thinnest margin of the runs from scratch (run 22: +3.4, run 24: +2.1) |
| Clock-pin slew at TT | at most 60 ps | 43.8 ps at most, no pin over | whole `signoff run` | met |
| Port-register skew, `clk` | within 50 ps of the mean of all `clk` registers | SS 22.7 ps, TT 18.1 ps, FF 16.3 ps | whole `signoff run` | met (run 22: 37.2 ps at SS) |
| Port-register skew, `lite_clk` | within 100 ps of the mean | 2.9 ps at SS | whole `signoff run` | met |
| Slew and capacitance | Liberty's and the SDC's 320 ps | none over (worst 274.3 ps at SS) | whole `signoff run` | met |
| `lite_clk` against `clk` at the crossing registers | within 30 ps | -0.6 ps | `scripts/own_checks.sh` | met |
| Global clock skew at SS, `clk` (own check) | about 80 ps | 56.2 ps over 17,898 registers (358 to 414 ps); `lite_clk` 5.5 ps over 129 | `scripts/own_checks.sh` | met (run 24: 59.5 ps; run 22 at 74db09a, before the tree-stage balance: 132.3 ps) |
| Clock insertion delay, `clk` at SS | about 300 ps | 390 ps mean (358 to 414); run 24: 395 ps; run 22: 381 ps | `scripts/own_checks.sh` | missed (`signoff/pending`) |
| Arithmetic flop fanout | at most 24 loads | 9 | `scripts/own_checks.sh` | met |
| SLVT share | at most 35% of cells | 11.3% | `scripts/own_checks.sh` | met |
| Utilisation of the routed core | at most 70% (own check) | 57.1% | `scripts/own_checks.sh` | met |
| Detailed routing | no marker | 0 after seven passes of the route stage; 689.3 mm of wire, 1,230,322 vias | flow logs | met |
| DRC, LVS, routing | clean | 0 DRC violations, no open or short; the kit has no antenna rules | whole `signoff run` | met |
| Static IR drop with the SRAMs at 3 mW each | at most 2% | 1.41% (VDD), 1.44% (VSS); run 24: 2.07% on VSS at a rail stub beside RB0's channel, which the row ends on the strap pairs removed | whole `signoff run` | met |
| Power, workload activity, `func`, TT | reported | 122.5 mW (leakage 1.5 mW, clock 25.1 mW); run 22: 116.6 mW (clock 19.0 mW) | whole `signoff run` | reported |
| Peak memory of `make signoff` | under 40 GB (aim) | 33.2 GB in one process (the router); 32.7 GB in use on the machine | `/usr/bin/time -v`, `free` each minute | met |
| Time of `make signoff` from an empty build folder | within 5 hours (aim) | 2 h 5 min 2 s at 12 threads (run 24: 2 h 4 min 49 s on the same kind of machine; run 22: 4 h 46 min 42 s on an older, shared machine) | `/usr/bin/time -v` | met |
| CI time, `.ci/run` on a clean checkout | 20 minutes (aim) | 976 s (16.3 minutes) for commit 74db09a, CI's own run on this machine; 1,153 s (19.2 minutes) for 0fb6f3c on a clean clone; 528 s for 4f0e7c8 and 511 s for 9d8ea0e on clean clones with an empty HOME (runs 24 and 25's kind of machine) | CI; `.ci/run` | met |

## Status

**Signed off (SIGNOFF PASS) at commit b89e873 by one `make signoff` from an empty build folder,
with the own checks and the scan shift simulation passing.** Run 25
(`runs/25_make_signoff_row_ends.rst`) built the block from scratch in 2 h 5 min 2 s at 12 threads,
at most 33.2 GB in one process, and its whole `signoff run` in the project's checkout read SIGNOFF
PASS with 28 groups passed and the lock compared; all seven own checks and 16 of 16 scan chains
passed, and `make signoff` ended with status 0. The commit after it, 7a55978, adds only the floorplan
check's `row_ends` test and guide text, which `make signoff` does not read.

Run 25 differs from run 24 (4f0e7c8, SIGNOFF FAIL on IR drop alone) only in the floorplan's row ends.
Run 24's drop was 2.07% on VSS at one spot: the rows west of RB0's channel ended at x 67.014 um,
just short of an M5 strap pair (x 67.20 / 67.39 um), so the last 5.2 um of their rails was fed from
one end. `flow/tapcell.tcl` now moves every row end beside an SRAM to the nearest position at which
the row covers a whole strap pair (640 row ends; *Floorplan*, "Power grid"), and the floorplan check
fails on a rail end more than 2.7 um from its via stack. Run 25 read 1.41% on VDD and 1.44% on VSS,
7.9 mV at run 24's spot. The tree-stage balance of commit 889e614 (`flow/clock_balance.tcl`; run 23
judged it at global route) keeps the own global-skew check met (56.2 ps), which run 22's flow at
74db09a, the earlier signed-off commit, missed (132.3 ps).

Open: clock insertion (390 ps at main against an aim of about 300) misses; and an ECO that changes
the block still costs about a full route (runs 20, 22, 24 and 25 left it nothing to repair). Run 26
(`runs/26_eco_incremental_route_trial.rst`) forced 26 hold buffers into a copy of run 25's routed
block: the incremental route routed them clean on its third attempt, after two stops on DRT-1231 at
untouched nets, in 36 minutes of routing against 42 for run 25's full route, since the router visits
every tile in each pass; its database was not signed off. Both items are in `signoff/pending` with
their figures, causes and attempts. Hold at FF passes with +1.0 ps, on a scan
path into RB0's read-data register. The flow's tree report and port balance count port registers
from their own mean, while sign-off counts from the mean of all the clock's registers.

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
their time and memory in run 25 (`runs/25/stage_times.txt`; the eco-route row from run 18):

| Stage | Time | Peak memory |
|---|---|---|
| synthesis and floorplan | 3 min 18 s | 1.9 GB |
| placement and its repairs (`place`, `detail-place`, `repair-place`) | 9 min 47 s | 2.3 GB |
| clock tree, taps, balance, port balance, scan order and repair (`cts`) | 17 min 21 s | 3.0 GB |
| global route and its repair (`grt`) | 23 min 44 s | 4.4 GB |
| detailed route and fill cells (`route`) | 46 min 25 s | 33.2 GB |
| ECO check on the extracted route (`eco`; it passed the block on) | 2 min 23 s | not measured |
| full reroute after an ECO repair (`eco-route`; not needed in run 25) | about 2 h on an older machine (run 18) | 42.5 GB (run 18) |
| Vt balance of the ungated `clk` subtree (`clock-vt`; no change in run 25) | 2 min 28 s | not measured |
| finishing (`finish`) | about 2 min 30 s | 3.6 GB |
| whole sign-off run, own checks and scan shift simulation | about 16 min 50 s | 32.7 GB on the machine over the whole run |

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
