# Whitchurch-HDR

Whitchurch-HDR is an interleaved-exposure HDR reconstruction and demosaic engine for a phone ISP,
built as one flat ASAP7 hard macro that runs at 1.0 GHz. It takes an RGGB Bayer stream whose rows
alternate between a long and a short exposure, two 12-bit pixels a beat, scales the short rows to
the long exposure, and refines green and then red and blue with two 5x5 guided-filter stages in one
pass. Full-colour 16-bit RGB leaves two pixels a beat, at a fixed latency. Settings come through an
AXI4-Lite register file on a 500 MHz clock. Nine 256 x 128 SRAMs hold the row buffers and the
refined rows.

![Placement of whitchurch_hdr after timing repair: density map, SRAMs along the south edge, stream pins on the north edge](runs/07/layout.png)

*Placement density after timing repair (run 07 in `runs/`). The nine SRAMs stand along the south
edge in data-flow order; the pixel-stream pins are on the north edge, the register slave, clocks,
resets and scan on the west edge.*

## Status

The RTL, the reference model, the testbench and the flow up to placement with timing repair are
built. Clock tree synthesis, routing, GDS, the hand-off views and a whole sign-off run are not built
yet, so the design is **not signed off**.

Layout figures come from run 07 (`runs/`), made from commit d804415; bench, mutant and coverage
figures from `signoff run` in the CI run of commit 8d898ba.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, 1,024-pixel lines with 32 idle cycles (`bench_line_cycles`) | at most 1,056 cycles a line | 1,056 | bench, workload run | met |
| Latency (`bench_latency_cycles`) | at most 4 x 1,056 + 72 = 4,296 | 4,294 | bench, workload run | met |
| Lanes (`bench_lanes`) | 1 or 2 | 1 | bench | met |
| Bench against the model's cases | all runs pass | 12 of 12 | `signoff --only bench` | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | `signoff --only mutants` | met |
| Coverage from the bench | 90% of lines and of branches | 98.2% of lines, 100% of branches | `signoff --only coverage` | met |
| Gate-level runs of the synthesised netlist, three random starts and all ones | all runs pass | 12 of 12 | whole `signoff run` on the netlist of run 07 (commit d804415) | met; the final netlist is not built |
| Cells at synthesis | plan 50,000; at most 150,000 logic cells | 129,539 (125,772 logic cells) | `signoff --only size`, run 07 | within the limit, 2.6 times the plan |
| Utilisation at floorplan, 2:1 outline | 54% | 53.8%, die 338.58 x 169.29 um | run 07 | met |
| Setup at SS after placement, 1.0 GHz, 5% OCV (10% on the SRAM), 30 ps uncertainty, ideal clocks | WNS no worse than -50 ps | WNS -3.1 ps, TNS -9.7 ps after timing repair (-106.7 ps before it) | run 07 | met |
| Hold at SS after placement, ideal clocks | not negative | +18.7 ps | run 07 | met |
| SLVT share | at most 35% of cells | 9.2% | run 07 | met |
| Scan chains | 16, lengths within one flop | 16 of 1,126 to 1,127 flops | run 07 | met |
| Constraints, taps (`signoff --early`) | pass | lock, placement (taps), exceptions, constrained and sdc pass; verdict PARTIAL, as for every early run | run 07 with the SDC of 8d898ba; CI | met |
| Clock trees, routing, timing in `func` and `shift` at SS, TT and FF | met | not built | | open |
| Static IR drop | at most 2% | not built | | open |
| DRC, LVS, antenna, power, gate-level runs of the final netlist | clean | not built | | open |

Every check of a whole sign-off run that cannot pass yet stands in `signoff/pending` with its reason,
and so do the project's own open targets (cell count against the plan, CI time).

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
lock,design,bench,mutants,coverage`; the flow through global placement (`make place`), which fails on
an unconstrained endpoint, an SDC query that matches nothing, an illegal macro or an unconnected
supply; `signoff run --early` on the placed database; the floorplan check (`make check-floorplan`);
and the self-tests that show the floorplan check and the placement checks failing on bad inputs. It
takes about 30 minutes on 8 cores (a clean clone of commit 8d898ba), most of it in synthesis, global
placement and the mutant runs.

Other targets: `make synth`, `make floorplan`, `make place`, `make detail-place`, `make
repair-place`, `make placed-timing`, `make picture`. The layout figures above come from `make
placed-timing`. The flow writes under `build/flow`; make `build` a link to a scratch
folder if you like. See the *Physical flow* document for the stages and their inputs.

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
