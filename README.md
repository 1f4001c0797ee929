# Whitchurch-HDR

Whitchurch-HDR is an interleaved-exposure HDR reconstruction and demosaic engine for a phone ISP,
built as one flat ASAP7 hard macro that runs at 1.0 GHz. It takes an RGGB Bayer stream whose rows
alternate between a long and a short exposure, two 12-bit pixels a beat, scales the short rows to
the long exposure, and refines green and then red and blue with two 5x5 guided-filter stages in one
pass. Full-colour 16-bit RGB leaves two pixels a beat, at a fixed latency. Settings come through an
AXI4-Lite register file on a 500 MHz clock. Nine 256 x 128 SRAMs hold the row buffers and the
refined rows.

![Routed whitchurch_hdr: SRAMs along the south edge, standard cells above them, signal wires over both](runs/16/layout_routing.png)

*Final database of run 16 with its signal wires (M1 and the supply grid hidden). The nine SRAMs
stand along the south edge in data-flow order, the standard cells fill the rest of the core, and the
pixel-stream pins are on the north edge, the register slave, clocks, resets and scan on the west
edge.*

## Results

Figures of the routed block come from run 16, the last layout that went through a whole `signoff
run`: the ECO on run 14's routed database with commit 14fde60's flow, recorded at a22b650. Figures of
the clock tree come from run 18 (commit 02e89b2), whose layout is not yet signed off. Each row
names its run; `runs/` holds the records.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, 1,024-pixel lines with 32 idle cycles (`bench_line_cycles`) | at most 1,056 cycles a line | 1,056 | bench, workload run | met |
| Latency (`bench_latency_cycles`) | at most 4 x 1,056 + 72 = 4,296 | 4,294 | bench, workload run | met |
| Lanes (`bench_lanes`) | 1 or 2 | 1 | bench | met |
| Bench against the model's cases | all runs pass | 12 of 12 | whole `signoff run`, run 16 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | whole `signoff run`, run 16 | met |
| Coverage from the bench | 90% of lines and of branches | 98.2% of lines, 100% of branches | whole `signoff run`, run 16; `signoff --only coverage` in CI | met |
| Gate-level runs, three random starts and all ones | all runs pass | 12 of 12 on the synthesised and 12 of 12 on the final netlist | whole `signoff run`, run 16 | met |
| Equivalence of the final netlist to the synthesised one | all proved | 141 outputs, 18,028 registers, 1,251 SRAM inputs | whole `signoff run`, run 16 | met |
| Four-state reset run: no control output unknown after reset | none unknown | none in 407 cycles after a 32-cycle reset (two cycles of unknown `m_axis_tuser` and `m_axis_tlast` after a 16-cycle one) | `scripts/four_state_sim.sh` | met, with the reset length in the interface specification |
| Scan shift through every chain | all 16 chains pass | 16 of 16 (11 of 1,127 flops, 5 of 1,126) on the final netlist | `scripts/scan_shift_sim.sh`, run 16 | met |
| Cells at synthesis | at most 150,000 logic cells | 129,539 (125,772 logic cells); 152,167 cells routed (run 16) | whole `signoff run`, run 14 | met; the specification's Size section explains the plan's 50,000 |
| Utilisation at floorplan, 2:1 outline | 54% | 54.3% with the SRAMs on the tracks, die 338.58 x 169.29 um | `make check-floorplan` | met |
| Setup, `func` and `shift`, SS / TT / FF | not negative | `func` +13.0 / +135.3 / +204.0 ps; `shift` +4,498 / +4,616 / +4,679 ps | whole `signoff run`, run 16 | met |
| Hold, `func` and `shift`, SS / TT / FF | not negative | +3.3 / -3.6 / -5.7 ps in both modes; at FF 4 endpoints of 37,361 miss (15.5 ps in all), at TT one scan input | whole `signoff run`, run 16 | missed by 5.7 ps at FF and 3.6 ps at TT (run 14 before the ECO: -0.7 ps at SS) |
| Clock-pin slew at TT | at most 60 ps | 43.9 ps at most, no pin over | whole `signoff run`, run 16 | met (run 14 before the ECO: 197.3 ps on 113 pins) |
| Port-register skew, `clk` / `lite_clk` | within 50 / 100 ps of the mean | SS 59.0 ps (`clk`, 5 of 215 registers over, `u_stream_out.port_valid` the farthest) | whole `signoff run`, run 16 | missed by 9.0 ps at SS (run 14 before the ECO: 50.8 ps on one register) |
| Slew and capacitance | Liberty's and the SDC's 320 ps | none over | whole `signoff run`, run 16 | met (run 14 before the ECO: 5 pins over at SS, 6 at FF) |
| SRAM clock lead over its launching registers at FF | at least 58 ps | 59.0 to 69.3 ps (run 13's tree, placement estimates) | `flow/clock_taps.tcl` | met before routing |
| `lite_clk` against `clk` at the crossing registers | within 30 ps | +16.4 ps | `scripts/own_checks.sh`, run 16 | met |
| Global clock skew at SS, `clk` (own check) | about 80 ps | 127.5 ps over 17,898 registers (369 to 496 ps); `lite_clk` 8.3 ps over 129 | `scripts/own_checks.tcl`, run 16's final database | missed |
| Clock insertion delay | about 300 ps | 417 ps mean at SS (369 to 496) | `scripts/own_checks.sh`, run 16 | missed |
| Arithmetic flop fanout | at most 24 loads | 9 | `scripts/own_checks.sh`, run 16 | met |
| SLVT share | at most 35% of cells | 8.7% | `scripts/own_checks.sh`, run 16 | met |
| Utilisation of the routed core | at most 70% (own check) | 58.5% | `scripts/own_checks.sh`, run 16 | met |
| Detailed routing | no marker | 0 after five iterations of the ECO's reroute, 1 h 49 min at 12 threads; 698.6 mm of wire | flow, run 16 | met |
| DRC, LVS, routing, antenna | clean | 0 DRC violations, no open or short, 0 antenna violations | whole `signoff run`, run 16 | met |
| Static IR drop with the SRAMs at 3 mW each | at most 2% | 1.43% (VDD), 1.44% (VSS) | whole `signoff run`, run 16 | met |
| Power, workload activity, `func`, TT | reported | 119.4 mW | whole `signoff run`, run 16 | reported |

## Status

**Not signed off.** Run 16's whole sign-off run passes DRC, LVS, routing, IR drop, power, setup in
both modes at every corner, clock-pin slew, pin slew and capacitance, gate-level simulation,
equivalence and the rest, and misses on three items: hold by 3.6 ps at TT and 5.7 ps at FF, and the
`clk` port registers by 59.0 ps against 50 ps at SS. All three came with that run's ECO on the routed
database.

The flow has since been changed so that the routed block should need no ECO (run 18): the tree is
built with smaller clusters, slow leaf nets are split and port registers balanced right after the
tree, the scan chains follow the clock branches, and hold is repaired before routing with margins
taken from the hold that routing took in run 16. The ECO now extracts in a session of its own, since
extraction rewrote every routed wire, which is what made earlier ECO routes rip up the whole block,
and it passes a clean block on unchanged. Run 18 has been taken through global routing with no
overflow, setup -1.44 ps and hold +11.95 ps on the global-route estimate; its detailed route, ECO
check and sign-off run are not recorded yet.

Open, each in `signoff/pending` with its figure and cause: hold at TT and FF and port skew at SS (run
16), clock insertion (410 ps against an aim of about 300) and global skew (231 ps against about 80)
in run 18's tree, CI time (26.8 minutes against 20), and the ECO's route, which keeps the untouched
wires now but has not yet routed a whole ECO. Hand-off views were
written from run 14's database and not again since. Release 1.0 has not been made.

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
signoff/whitchurch_hdr.toml` on it with `--record`, then the project's own checks
(`scripts/own_checks.sh`: four-state reset run, arithmetic flop fanout, SLVT share, utilisation,
clock insertion and global skew, `lite_clk` balance) and the scan shift simulation
(`scripts/scan_shift_sim.sh`). The Makefile runs the flow at 12 threads (`NUM_CORES`). The stages and
their time and memory, from the logs of runs 16 and 18:

| Stage | Time | Peak memory |
|---|---|---|
| synthesis and floorplan | about 7 minutes | 1.9 GB |
| placement and its repairs (`place`, `detail-place`, `repair-place`) | about 22 minutes | 2.3 GB |
| clock tree, taps, split, port balance, scan order and repair (`cts`, run 18) | 34 minutes | 3.0 GB |
| global route and its repair (`grt`) | 47 minutes (run 18) | 4.5 GB |
| detailed route (`route`) | 1 h 50 min (run 14) | 45.6 GB |
| ECO check on the routed database (`eco`), and its reroute where it repairs (`eco-route`) | about 10 minutes; the reroute about 2 hours (run 16) | 44 GB in the reroute |
| finishing (`finish`) | 6 minutes | 3.7 GB |
| whole sign-off run | 44 to 80 minutes at `-j 10` (runs 15 and 16) | |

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
