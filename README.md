# Whitchurch-HDR

Whitchurch-HDR is an interleaved-exposure HDR reconstruction and demosaic engine for a phone ISP,
built as one flat ASAP7 hard macro that runs at 1.0 GHz. It takes an RGGB Bayer stream whose rows
alternate between a long and a short exposure, two 12-bit pixels a beat, scales the short rows to
the long exposure, and refines green and then red and blue with two 5x5 guided-filter stages in one
pass. Full-colour 16-bit RGB leaves two pixels a beat, at a fixed latency. Settings come through an
AXI4-Lite register file on a 500 MHz clock. Nine 256 x 128 SRAMs hold the row buffers and the
refined rows.

![Release 1.2 final database: standard cells in grey, the nine SRAMs along the south edge, M6 and M7 signal wires](runs/28/layout.png)

*Final database of release 1.2 (run 28): standard cells in grey, the nine SRAMs standing along the
south edge in data-flow order, and the M6 (horizontal) and M7 (vertical) signal wires. The pixel
streams enter and leave on the north edge, the register slave, clocks, resets and scan on the west
edge. 338.58 x 169.29 um.*

## Results

Every figure is release 1.2's, from run 28 (`runs/28_one_cycle_reset.rst`): the layout built by
`make finish` at 845c6c0 and, from the ECO stage on, at 06c46e3, and signed off by `make signoff` at
commit bee3e4e, whose stage inputs equal 06c46e3's, unless its row says otherwise.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, 1,024-pixel lines with 32 idle cycles | at most 1,056 cycles a line | 1,056, also in the gate-level runs of the final netlist | bench, `gatesim` | met |
| Latency | at most 4 x 1,056 + 72 = 4,296 cycles | 4,294, constant | bench, `gatesim` | met |
| Lanes | 1 or 2 | 1 | bench | met |
| Bench, gate-level runs | all pass | 12 of 12 runs on the RTL; 24 of 24 on the synthesised and final netlists | `signoff` | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `signoff` | met |
| Coverage | 90% of lines and branches | 98.2% of lines, 100% of branches | `signoff` | met |
| Equivalence, final netlist to synthesis | all proved | 141 outputs, 18,027 registers, 1,251 SRAM inputs | `signoff` | met |
| Cells at synthesis | at most 150,000 logic cells | 125,427 logic cells; 143,923 cells placed | `signoff` | met |
| Die outline | at most 57,320 um2 | 57,318 um2 | `signoff` | met |
| Setup, `func` SS / TT / FF | not negative | +14.4 / +178.5 / +239.2 ps; `shift` +4,390 ps or more; TNS 0 | `signoff` | met |
| Hold, `func` and `shift`, SS / TT / FF | not negative | +15.8 / +13.1 / +8.6 ps | `signoff` | met |
| Hold kept at FF for flat timing at the top | at least 5 ps (plan) | +8.6 ps in both modes | `signoff` | met |
| Port-register skew, `clk` / `lite_clk` | 50 ps / 100 ps | 18.7 / 3.8 ps at SS | `signoff` | met |
| Clock-pin slew at TT | at most 60 ps | 40.6 ps | `signoff` | met |
| Slew and capacitance | 320 ps | 258.1 ps at SS, none over | `signoff` | met |
| `clk` insertion at SS | about 400 ps, at most 450 ps (plan) | 393 ps mean (362 to 414) | `scripts/own_checks.sh` | met |
| `clk` global skew at SS | about 80 ps (plan) | 51.9 ps | `scripts/own_checks.sh` | met |
| `lite_clk` against `clk` at the crossing registers | within 30 ps | +20.1 ps | `scripts/own_checks.sh` | met |
| Arithmetic flop fanout | at most 24 loads | 10 | `scripts/own_checks.sh` | met |
| SLVT share | at most 35% of cells | 13.2% | `scripts/own_checks.sh` | met |
| Four-state reset run | no control output unknown | none after a 32-cycle reset | `scripts/own_checks.sh` | met |
| Scan shift through every chain | 16 of 16 | 16 of 16, 18,027 flops | `scripts/scan_shift_sim.sh` | met |
| DRC, LVS, routing | clean | 0 violations, clean, clean | `signoff` | met |
| Static IR drop, SRAMs at 3 mW | at most 2% per rail | 1.36% VDD, 1.45% VSS | `signoff` | met |
| Power, workload activity, TT | reported | 123.4 mW (clock 25.4, leakage 1.6) | `signoff` | reported |
| Pin order | the interface's order | 14 of 14 rules on the hand-off views | `make handoff` | met |

## Status

**Signed off: release 1.2, commit bee3e4e (run 28).** Release 1.2 mends two defects of release
1.1:

- A compute reset of exactly one `clk` cycle left the engine half reset: in the first cycle after
  it a beat of the killed frame left the port, or fell unaccepted under back-pressure, and
  `s_axis_tready` rose a cycle late. The reset clones of the sequencer and the regions are now
  registered beside the entry register (845c6c0). The bench's `compute_reset` run makes resets of
  one and two cycles in three places; it fails on release 1.1's RTL and passes on the mended RTL,
  and it passed in the gate-level runs of the final netlist. At `LANES = 2` the same run was made
  once on a scratch copy of the bench (sign-off's bench may not override parameters): it passed on
  the mended RTL and failed on release 1.1's (`runs/28/lanes2_short_reset.txt`).
- The hand-off constraints left the clocks ideal when read on the hand-off netlist and parasitics.
  `make handoff` now sets `clock_tree_built` in each file and reads each file on the final netlist
  and SPEF, failing on an ideal clock (da82c65); on run 28's views both files passed (`clk` mean
  arrival 392.5 ps, `lite_clk` 420.7 ps), and `make handoff-sdc-selftest` saw the check fail on a
  file without the setting (`runs/28/handoff_views.txt`).

Run 28 built the layout with `make finish` from an empty build folder at 845c6c0 through detailed
route; at 06c46e3 the ECO stage gained a buffer for data nets whose far pins exceed the slew limit on
extracted parasitics (its repair had left a scan-enable pin at 440.9 ps against 320), and the ECO
stage and every stage after it ran again. `make signoff` at bee3e4e kept every stage and read
SIGNOFF PASS (27 groups) with the own checks 7 of 7 and the scan shift simulation 16 of 16 in
36 min 14 s (`runs/28/signoff_excerpt.txt`). In that clean clone the lock group read N/A, because
no locked files lie beside it. `make handoff` wrote the views and its pin-order check passed 14 of
14 rules. `signoff run signoff/whitchurch_hdr.toml --release` on the same build, from the project's
checkout, read SIGNOFF PASS (29 groups passed, the lock compared and the record group's 19 items against
`runs/signoff.csv` passed) in 38 min 1 s (`runs/28/release_excerpt.txt`). The stages ran at two commits
whose stage inputs differ only in `flow/eco.tcl`; one `make signoff` from an empty build folder at
bee3e4e has not been run. The `lite_clk` registers at the clock crossing arrive 20.1 ps after the
`clk` registers (limit 30 ps; -0.8 ps in release 1.1), a shift whose cause in the tree was not
traced.

Release 1.1 (fe9d677, run 27) was signed off and is rebuilt from that commit; with it, hold `rst_n`
low for at least two `clk` cycles and set `::clock_tree_built` to 1 before reading its SDC.
Release 1.0 (b93fd13) was not signed off.

The sign-off pending list is empty. The functional ECO `frame_done` (STATUS bit 5 FRAME_DONE, CONFIG
version 2) is in `eco/frame_done/`. Its interface, RTL, model, unit-test and bench patches apply to
the mended RTL and pass on the patched copy (`make frame-done-bench` at 87bfa97: design 14 of 14,
bench 16 of 16, mutants 29 of 30 and 19 of 20). Its layout scripts were written for release 1.1's
database. They run at commit 3d95834 (`make frame-done-layout`), where they went through the hold
repair on a copy of run 25's build, and the Makefile no longer includes them; they have not been
run on release 1.2's database.

Known weaknesses, not mended: the bench's one-cycle resets fall in one `lite_clk` phase only; the
`frame_done` bench accepts FRAME_DONE at the interface's `lite_clk` edge or two `clk` cycles later;
one control mutant of the `frame_done` copy survives and is taken as equivalent by reasoning, not
by proof; the ECO route still routes the whole block again (about one route stage).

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
`build/ci/`. On a clean clone of 02dfba4 with an empty `HOME`, `.ci/run` passed 18 of 18 steps in
1,246 s with nothing else running, on a machine that ran the flow's stages about twice as slowly as
run 27's (664 s for 428c8d2 there).

`make signoff` builds the layout from a clean checkout to the GDS and runs `signoff run
signoff/whitchurch_hdr.toml --record` with the own checks (`scripts/own_checks.sh`) and the scan shift
simulation (`scripts/scan_shift_sim.sh`) beside it. In run 27 it took 2 h 41 min 34 s at the
Makefile's 12 threads (`NUM_CORES`) and at most 33.9 GB in one process (the detailed router), so the
machine needs about 36 GB. Global route took 51 minutes and detailed route 55 (`runs/27/stage_times.txt`).
On the slower machine of run 28 global route took 1 h 35 min, detailed route 1 h 45 min and the ECO
route, when the ECO stage changes the block, as long again (`runs/28/stage_times.txt`).
`make handoff` then writes GDS, LEF, SS/TT/FF Liberty, netlist, SPEF, the SDC of each mode and the
pin-order file to `build/flow/handoff/`, reads each SDC on the final netlist and checks the pin order
(4 minutes in run 27, 11 minutes in run 28). The stages can be run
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
