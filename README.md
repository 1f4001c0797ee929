# Whitchurch-HDR

Whitchurch-HDR is an interleaved-exposure HDR reconstruction and demosaic engine for a phone ISP,
built as one flat ASAP7 hard macro that runs at 1.0 GHz. It takes an RGGB Bayer stream whose rows
alternate between a long and a short exposure, two 12-bit pixels a beat, scales the short rows to
the long exposure, and refines green and then red and blue with two 5x5 guided-filter stages in one
pass. Full-colour 16-bit RGB leaves two pixels a beat, at a fixed latency. Settings come through an
AXI4-Lite register file on a 500 MHz clock. Nine 256 x 128 SRAMs hold the row buffers and the
refined rows.

![Placement density of the routed whitchurch_hdr: SRAMs along the south edge, stream pins on the north edge](runs/14/layout.png)

*Placement density of the routed database, fill cells included (run 14 in `runs/`). The nine SRAMs
stand along the south edge in data-flow order; the pixel-stream pins are on the north edge, the
register slave, clocks, resets and scan on the west edge.*

## Status

The block is routed to a GDS and whole `signoff run`s have been made on it (runs 14 and 15). The
latest, run 15 from `make signoff` at commit fc23fa4 on run 14's layout, reads **SIGNOFF OPEN**: 25
checks pass (DRC, LVS, routing, IR drop, power, setup in both modes at every corner, gate-level
simulation, equivalence, crossings, structure and the rest), and the three open ones (slack, clocks,
electrical) fail only on items that `signoff/pending` lists. It is **not signed off**: hold at SS misses by 0.7 ps on one scan
input, clock-pin slew at TT reaches 197 ps against 60 ps on the gated SRAM capture trees, one
scan-out register is 0.8 ps over the port-skew limit at SS, and five or six pins are over the 320 ps
slew limit. Each stands in `signoff/pending`. `make eco` (`flow/eco.tcl`, `flow/eco_route.tcl`)
makes the repairs on the routed database, but its detailed routing has not completed: in one session
it ran out of memory, and in a session of its own it reported 1.28 million markers. Nothing of it
reached the database and no sign-off figure comes from it; until it routes, `make finish` and `make
signoff` leave it out and read the route stage's database. `make handoff` wrote the hand-off views
(GDS, LEF, netlist, SPEF, SDC and a Liberty view for each of SS, TT and FF) from the routed database
of run 14.

**RTL freeze.** The RTL is frozen at commit e827bba; `rtl/` has not changed since. Later RTL changes
need a reason from a report, a review or a failing test. The die outline at freeze is
338.58 x 169.29 um (core 334.26 x 167.13 um, 2:1 with the long edge north), which a starting
utilisation of 54% gives for the synthesised cells with scan flops and the nine SRAMs (53.8%).

Layout figures come from run 14 (`runs/`): the route and the whole sign-off run of commit 39ef196's
flow (unchanged up to global route since run 13's a8a52e9), before the ECO, unless the row names
another run; bench, mutant and coverage figures from that whole run and from `signoff run` in CI.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, 1,024-pixel lines with 32 idle cycles (`bench_line_cycles`) | at most 1,056 cycles a line | 1,056 | bench, workload run | met |
| Latency (`bench_latency_cycles`) | at most 4 x 1,056 + 72 = 4,296 | 4,294 | bench, workload run | met |
| Lanes (`bench_lanes`) | 1 or 2 | 1 | bench | met |
| Bench against the model's cases | all runs pass | 12 of 12 | whole `signoff run`, run 14 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | whole `signoff run`, run 14 | met |
| Coverage from the bench | 90% of lines and of branches | 98.2% of lines, 100% of branches | whole `signoff run`, run 14; `signoff --only coverage` in CI | met |
| Gate-level runs, three random starts and all ones | all runs pass | 12 of 12 on the synthesised and 12 of 12 on the final netlist | whole `signoff run`, run 14 | met |
| Equivalence of the final netlist to the synthesised one | all proved | 141 outputs, 18,028 registers, 1,251 SRAM inputs | whole `signoff run`, run 14 | met |
| Four-state reset run: no control output unknown after reset | none unknown | none in 407 cycles after a 32-cycle reset (two cycles of unknown `m_axis_tuser` and `m_axis_tlast` after a 16-cycle one) | `scripts/four_state_sim.sh` | met, with the reset length in the interface specification |
| Scan shift through every chain | all 16 chains pass | 16 of 16 (11 of 1,127 flops, 5 of 1,126) on the final netlist | `scripts/scan_shift_sim.sh`, run 14 | met |
| Cells at synthesis | plan 50,000; at most 150,000 logic cells | 129,539 (125,772 logic cells) | whole `signoff run`, run 14 | within the limit, 2.6 times the plan |
| Utilisation at floorplan, 2:1 outline | 54% | 54.3% with the SRAMs on the tracks, die 338.58 x 169.29 um | `make check-floorplan` | met |
| Setup, `func` and `shift`, SS / TT / FF | not negative | `func` +13.5 / +136.2 / +205.4 ps; `shift` +4,409 / +4,577 / +4,670 ps | whole `signoff run`, run 14 | met |
| Hold, `func` and `shift`, SS / TT / FF | not negative | -0.7 / +1.3 / +0.04 ps in both modes; one endpoint of 37,361 misses, a scan input | whole `signoff run`, run 14 | missed by 0.7 ps at SS |
| Clock-pin slew at TT | at most 60 ps | 197.3 ps; 113 of 18,028 pins over, on 15 leaf nets of the gated SRAM capture trees | whole `signoff run`, run 14 | missed |
| Port-register skew, `clk` / `lite_clk` | within 50 / 100 ps of the mean | SS 50.8 / 4.5 ps, TT 37.0 / 3.8 ps, FF 29.5 / 3.4 ps; the 50.8 ps is a scan-out register | whole `signoff run`, run 14 | missed by 0.8 ps at SS |
| Slew and capacitance | Liberty's and the SDC's 320 ps | 5 pins over at SS (worst 348 ps), 6 at FF (321.3 ps); no capacitance over | whole `signoff run`, run 14 | missed |
| SRAM clock lead over its launching registers at FF | at least 58 ps | 59.0 to 69.3 ps (run 13's tree, placement estimates) | `flow/clock_taps.tcl` | met before routing |
| `lite_clk` against `clk` at the crossing registers | within 30 ps | +16.7 ps | `scripts/own_checks.sh`, run 14 | met |
| Skew at the functional port registers (own check) | within 30 ps of their mean | 19.9 ps (`clk`, 185 registers), 4.5 ps (`lite_clk`) | `scripts/own_checks.sh`, run 14 | met; leaves out the scan ports that sign-off counts |
| Clock insertion delay | about 300 ps | 416 ps mean at SS (267 to 493) | `scripts/own_checks.sh`, run 14 | missed |
| Arithmetic flop fanout | at most 24 loads | 9 | `scripts/own_checks.sh`, run 14 | met |
| SLVT share | at most 35% of cells | 8.7% | `scripts/own_checks.sh`, run 14 | met |
| Utilisation of the routed core | at most 70% (own check) | 58.4% | `scripts/own_checks.sh`, run 14 | met |
| Detailed routing | no marker | 0 after five iterations, 1 h 50 min at 12 threads; 697.8 mm of wire | flow, run 14 | met |
| DRC, LVS, routing, antenna | clean | 0 DRC violations (258 rules), no open or short, 0 antenna violations | whole `signoff run`, run 14 | met |
| Static IR drop with the SRAMs at 3 mW each | at most 2% | 1.42% (VDD), 1.44% (VSS) | whole `signoff run`, run 14 | met |
| Power, workload activity, `func`, TT | reported | 119.2 mW | whole `signoff run`, run 14 | reported |

Every check of the whole sign-off run that misses stands in `signoff/pending` with its figure and
cause, and so do the project's own open items (cell count against the plan, CI time, clock insertion
delay, and the scope of the own port-skew check).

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

`make signoff` builds the layout from a clean checkout to the GDS and runs `signoff run
signoff/whitchurch_hdr.toml` on it with `--record`, then the project's own checks
(`scripts/own_checks.sh`: four-state reset run, arithmetic flop fanout, SLVT share, utilisation,
clock insertion and port-register skew, `lite_clk` balance) and the scan shift simulation
(`scripts/scan_shift_sim.sh`). At `NUM_CORES=12` synthesis takes about 30 minutes, placement, the
tree and global route about 1.5 hours, detailed routing 1 h 50 min with up to 45 GB of memory (run
14), finishing 6 minutes and the whole sign-off run 47 minutes at `-j 10`. `make eco`, which is not
in that chain yet, takes 7 minutes for its repairs and then fails in detailed routing. `make
handoff` writes the hand-off views to `build/flow/handoff/`. Other targets: `make synth`, `make
floorplan`, `make place`, `make detail-place`, `make repair-place`, `make cts`, `make grt`, `make
route`, `make eco`, `make finish`, `make placed-timing`, `make picture`. The flow writes under
`build/flow`; make `build` a link to a scratch folder if you like. See the *Physical flow* document
for the stages and their inputs.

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
