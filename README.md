# Whitchurch-HDR

Whitchurch-HDR is an interleaved-exposure HDR reconstruction and demosaic engine for a phone ISP,
built as one flat ASAP7 hard macro that runs at 1.0 GHz. It takes an RGGB Bayer stream whose rows
alternate between a long and a short exposure, two 12-bit pixels a beat, scales the short rows to
the long exposure, and refines green and then red and blue with two 5x5 guided-filter stages in one
pass. Full-colour 16-bit RGB leaves two pixels a beat, at a fixed latency. Settings come through an
AXI4-Lite register file on a 500 MHz clock. Nine 256 x 128 SRAMs hold the row buffers and the
refined rows.

![Release 1.1 final database: standard cells in grey, the nine SRAMs along the south edge, M6 and M7 signal wires](runs/27/layout.png)

*Final database of release 1.1 (run 27): standard cells in grey, the nine SRAMs standing along the
south edge in data-flow order, and the M6 (horizontal) and M7 (vertical) signal wires. The pixel
streams enter and leave on the north edge, the register slave, clocks, resets and scan on the west
edge. 338.58 x 169.29 um.*

## Results

Every figure is release 1.1's, from run 27 (`runs/27_release_1_1_hold_margin.rst`), one `make signoff` from an
empty build folder at commit fe9d677 (RTL frozen at e827bba), unless its row says otherwise.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, 1,024-pixel lines with 32 idle cycles | at most 1,056 cycles a line | 1,056, also in the gate-level runs of the final netlist | bench, `gatesim` | met |
| Latency | at most 4 x 1,056 + 72 = 4,296 cycles | 4,294, constant | bench, `gatesim` | met |
| Lanes | 1 or 2 | 1 | bench | met |
| Bench, gate-level runs | all pass | 12 of 12 runs on the RTL; 24 of 24 on the synthesised and final netlists | `signoff` | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `signoff` | met |
| Coverage | 90% of lines and branches | 98.2% of lines, 100% of branches | `signoff` | met |
| Equivalence, final netlist to synthesis | all proved | 141 outputs, 18,028 registers, 1,251 SRAM inputs | `signoff` | met |
| Cells at synthesis | at most 150,000 logic cells | 125,772 logic cells; 144,111 cells placed | `signoff` | met |
| Die outline | at most 57,320 um2 | 57,318 um2 | `signoff` | met |
| Setup, `func` SS / TT / FF | not negative | +15.0 / +155.0 / +217.2 ps; `shift` +4,411 ps or more; TNS 0 | `signoff` | met |
| Hold, `func` and `shift`, SS / TT / FF | not negative | +13.8 / +10.7 / +6.1 ps | `signoff` | met |
| Hold kept at FF for flat timing at the top | at least 5 ps (plan) | +6.1 ps in both modes | `signoff` | met |
| Port-register skew, `clk` / `lite_clk` | 50 ps / 100 ps | 23.1 / 2.8 ps at SS | `signoff` | met |
| Clock-pin slew at TT | at most 60 ps | 43.4 ps | `signoff` | met |
| Slew and capacitance | 320 ps | 276.1 ps at SS, none over | `signoff` | met |
| `clk` insertion at SS | about 400 ps, at most 450 ps (plan) | 391 ps mean (360 to 416) | `scripts/own_checks.sh` | met |
| `clk` global skew at SS | about 80 ps (plan) | 56.3 ps | `scripts/own_checks.sh` | met |
| `lite_clk` against `clk` at the crossing registers | within 30 ps | -0.8 ps | `scripts/own_checks.sh` | met |
| Arithmetic flop fanout | at most 24 loads | 9 | `scripts/own_checks.sh` | met |
| SLVT share | at most 35% of cells | 11.0% | `scripts/own_checks.sh` | met |
| Four-state reset run | no control output unknown | none after a 32-cycle reset | `scripts/own_checks.sh` | met |
| Scan shift through every chain | 16 of 16 | 16 of 16, 18,027 flops | `scripts/scan_shift_sim.sh` | met |
| DRC, LVS, routing | clean | 0 violations, clean, clean | `signoff` | met |
| Static IR drop, SRAMs at 3 mW | at most 2% per rail | 1.43% VDD, 1.44% VSS | `signoff` | met |
| Power, workload activity, TT | reported | 122.8 mW (clock 25.1, leakage 1.5) | `signoff` | reported |
| Pin order | the interface's order | 14 of 14 rules on the hand-off views | `make handoff` | met |

## Status

**Signed off: release 1.1, commit fe9d677.** Run 27 built the block from an empty build folder at
fe9d677 and read SIGNOFF PASS with the own checks and the scan shift simulation passing. In the clean
clone where it ran, the lock group read N/A, because no locked files lie beside that folder.
`make handoff` wrote its views from run 27's final database and the pin-order check passed.
`signoff run signoff/whitchurch_hdr.toml --release` on the same build read SIGNOFF PASS (29 groups
passed, the lock compared and the figures within 2% of `runs/signoff.csv`) in 17 min 33 s
(`runs/27/release_excerpt.txt`). Release 1.0 (b93fd13) was not signed off.

**Open: two defects of release 1.1, mended in the RTL and in `make handoff` but not yet laid out.**

- A compute reset of exactly one `clk` cycle left the engine half reset: in the first cycle after
  it a beat of the killed frame left the port, or fell unaccepted under back-pressure, and
  `s_axis_tready` rose a cycle late. The reset clones of the sequencer and the regions are now
  registered beside the entry register (845c6c0). The bench's `compute_reset` run now makes resets
  of one and two cycles in three places; it fails on release 1.1's RTL and passes on the mended RTL
  (12 of 12 runs; sign-off of lock, design, bench, mutants and coverage passed at 87bfa97). With
  release 1.1, hold `rst_n` low for at least two `clk` cycles.
- The hand-off constraints left the clocks ideal when read on the hand-off netlist and parasitics,
  so every port budget counted from the ideal edge and not from the mean clock arrival. `make
  handoff` now sets `clock_tree_built` in each file and reads each file on the final netlist,
  failing on an ideal clock (da82c65). With release 1.1's views, set `::clock_tree_built` to 1
  before you read its SDC. The check has been seen to pass and to fail on run 28's clock-tree
  netlist (`runs/28/handoff_sdc_trial.txt`), not yet on a final netlist.

Run 28, `make finish` from an empty build folder at 845c6c0, is the layout of the mended RTL. On
the machine of this session every stage took 1.7 to 2.6 times as long as in run 27 (clock tree
39 min 54 s against 15 min 11 s, detailed route 1 h 45 min against 55 min). Detailed routing ended
clean, and on extracted parasitics the routed block read +17.5 ps of setup and -0.15 ps of hold at
SS (+0.84 ps at FF), with one slew of 440.9 ps on a clock gate's scan-enable pin that the ECO stage
did not repair. The ECO stage added 9 hold buffers, and its route was still running when the
session stopped, so no layout of the mended RTL is signed off and there is no release 1.2 yet
(`runs/28_one_cycle_reset.rst`). Because the RTL changed, `make signoff` at this commit builds the
mended design. Release 1.1 is rebuilt from fe9d677.

The sign-off pending list is empty. The functional ECO `frame_done` (STATUS bit 5 FRAME_DONE, CONFIG
version 2) is in `eco/frame_done/`. Its interface, RTL, model, unit-test and bench patches apply to
the mended RTL and pass on the patched copy (`make frame-done-bench` at 87bfa97: design 14 of 14,
bench 16 of 16, mutants 29 of 30 and 19 of 20). Its layout scripts were written for release 1.1's
database. They run at commit 3d95834 (`make frame-done-layout`), where they went through the hold
repair on a copy of run 25's build, and the Makefile no longer includes them.

## Building and testing

The project needs these tools on the machine: **`signoff`** (the sign-off command that judges every
result), OpenROAD with OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog,
OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME` (default `/opt/orfs/flow`), GNU make,
`patch` and Python 3.11 (standard library only).

The test command, which continuous integration runs after `scripts/ci_install.sh`:

```sh
make ci
```

It runs the model's tests, the check that the committed bench cases match the model, the unit tests,
`signoff run signoff/whitchurch_hdr.toml --only lock,design,bench,mutants,coverage`, the four-state
run's self-test and `signoff run --only lock,design,bench,mutants` of the `frame_done` ECO's
configuration on its patched copy (`make frame-done-bench`), beside the flow through global placement (`make place`, which fails on an
unconstrained endpoint, an SDC query that matches nothing, an illegal macro or an unconnected
supply). Then, on the placed database: `signoff run --early`, the floorplan check and the self-tests
of the placement checks, the scan shift simulation and the pin-order check. Each step's log is in
`build/ci/`. On a clean clone of 86150fc with an empty `HOME`, `.ci/run` passed 18 of 18 steps in
1,380 s, on a machine that ran the flow's stages about 2.5 times slower than run 27's (664 s for
428c8d2 there).

`make signoff` builds the layout from a clean checkout to the GDS and runs `signoff run
signoff/whitchurch_hdr.toml --record` with the own checks (`scripts/own_checks.sh`) and the scan shift
simulation (`scripts/scan_shift_sim.sh`) beside it. In run 27 it took 2 h 41 min 34 s at the
Makefile's 12 threads (`NUM_CORES`) and at most 33.9 GB in one process (the detailed router), so the
machine needs about 36 GB. Global route took 51 minutes and detailed route 55 (`runs/27/stage_times.txt`).
`make handoff` then writes GDS, LEF, SS/TT/FF Liberty, netlist, SPEF, the SDC of each mode and the
pin-order file to `build/flow/handoff/`, reads each SDC on the final netlist and checks the pin order
(4 minutes in run 27). The stages can be run
one by one (`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` and the rest;
*Physical flow*), and each reruns only when the content of its inputs changes. The flow writes under
`build/flow`; make `build` a link to a scratch folder if you like.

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
| `eco/` | functional ECOs on the released block, as patches and scripts |
| `scripts/` | test runners, the floorplan check, timing reports, layout picture, CI |
| `signoff/` | the specification's limits, the sign-off configurations and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
