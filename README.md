# SABINE-CDEC

SABINE-CDEC is the multi-mode channel decoder slice of an automotive telematics
baseband. It decodes LTE turbo blocks (K up to 6144, QPP interleaver) by
radix-4 max-log-MAP over sliding windows, and 802.11 LDPC codewords (N = 648,
1296 and 1944, rates 1/2 to 5/6) by layered min-sum, on SISO units that share
eight extrinsic banks. It is implemented flat in ASAP7 at 800 MHz to the
long-life grade (aging derates, 80/160 ps transition limits), with 14 SRAM
macros, on an L-shaped outline.

![Placed cdec: unit 0 blue, unit 1 green, turbo control red, LDPC control yellow, buffers teal, macros black, notch grey](runs/2026-12-20-placed.png)

**Not signed off.** The RTL, testbench, reference model, constraints and the
flow through placement are in place. Scan stitching, the clock tree, routing
and the full sign-off run are still open (see Status).

## Targets and measured results

Figures come from commit 1e19b97 (RTL) with the flow of commit 45b40c8,
placed in run `build/lead/run1` (record `runs/2026-12-20-first-placement.rst`),
and from the sign-off bench at commit e93512a. A clean clone of commit
16335a3 run through `.ci/run` with an empty HOME reproduced them exactly
(148,271 placed cells, WNS +17.84 ps) in 35 minutes. Timing is at placement,
with ideal clocks and estimated parasitics, so it is an estimate and not a
sign-off figure.

| target | specification | measured | from |
|---|---|---|---|
| decoder clock | 800 MHz at SS, 0.63 V, 100 C, grade derates, 40 ps setup uncertainty | WNS +17.8 ps, TNS 0 (placed, ideal clocks) | run1, `place.log` |
| hold at SS and FF | met, 8 ps uncertainty | not run (no clock tree) | |
| turbo, K = 6144, 6 iterations | 11,000 cycles with four units, scaled to 22,000 at two | 19,679 cycles at two units | bench `workload` |
| LDPC, N = 1944, rate 1/2, 8 iterations | 4,500 cycles with four units, scaled to 9,000 at two | 7,954 cycles at two units | bench `workload` |
| placed standard cells | about 50,000 | 148,271 (two SISO units), listed in `signoff/pending` | run1, `scripts/check_cells.tcl` |
| starting utilization | 52% | 52.0% at the floorplan; 54.2% after placement | run1, `check_floorplan` |
| SLVT share of cells | at most 35% | 28.9% (42,814 of 148,271) | run1, `scripts/check_cells.tcl` |
| hold buffers | under 10% of cell area | not run | |
| static IR drop | within 2% per rail | not run | |
| transition violations at 80/160 ps | zero | 1 data pin at 226 ps after placement repair; clock not built | run1, `place.log` |
| non-leaf clock wire on M5 and M6 | all | not run (no clock tree) | |
| port budgets, uncertainty, derates | as the specification | `signoff run --early`: sdc, constrained, exceptions and taps pass in both modes | clean-clone CI run |
| bench | every run passes | 11 of 11 runs pass | `signoff run --only lock,design,bench` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass; 29 of 30 and 16 of 20 caught | `signoff run --only coverage,mutants` |


## Status

Closed:

- specification, interface, integration notes and the design review table
  (`doc/`);
- the bit-exact reference model and the generated bench cases;
- the full RTL at two SISO units, elaborating at 2 and 4 and failing at 3;
- the self-checking bench (11 runs), coverage and mutant bars, unit benches
  (`make unit`);
- constraints for `func` and `shift` with the grade script, and the flow
  through detailed placement with the L-shaped floorplan, power grid, unit
  regions and scan flops, checked by `scripts/check_floorplan.tcl` and
  `signoff run --early`.

Open:

- the throughput goals of the locked limits (11,000 and 4,500 cycles) are
  four-unit figures; two units meet the scaled targets only, and both goals
  stand in `signoff/pending`;
- the cell count is 3 times the planned 50,000 (`runs/2026-12-20-synthesis-count.rst`);
- scan stitching, clock tree, routing, hold, IR drop, the grade reports and
  the full `signoff run` (the stages after placement are not written yet, so
  `make signoff` stops at its first missing stage);
- the input buffer sits far from the LLR pins; a region near the notch's
  inner corner is planned;
- five mutants that change nothing at the ports survive
  (`doc/verification.rst`).


## Building and testing

The project needs the tools of the `chip` machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off and is used as installed.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/cdec.toml --only lock,design,bench,coverage,mutants`, which checks the lock, design.json, every bench run, coverage and the mutant bars |
| `make ci` | what CI runs (`.ci/run`): `make test`, then synthesis, scan, floorplan, grid and placement, the constraint checks, the floorplan and scan check, the cell count and SLVT check and `signoff run --early` on the placed database |
| `make place` | the flow through detailed placement, each stage saving its database under `build/cdec/` |
| `make cases` | regenerates `tests/cases/` from the reference model (`--units 2` is what the design runs) |
| `make signoff` | the full run to GDS and sign-off (open: stages after placement are not written yet) |

`build/` may be a link to a cache folder; a stage is redone when the content of
its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cdec` |
| `tb/` | the self-checking top-level testbench and the macro simulation models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases; `tests/unit/` unit benches |
| `flow/` | constraints by mode, the grade script, synthesis settings and the Tcl stages |
| `scripts/` | the floorplan and scan target check, and the cell count and SLVT check |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records, layout pictures and report excerpts |
