# SABINE-CDEC

SABINE-CDEC is the multi-mode channel decoder slice of an automotive telematics
baseband. It decodes LTE turbo blocks (K up to 6144, QPP interleaver) by
radix-4 max-log-MAP over sliding windows, and 802.11 LDPC codewords (N = 648,
1296 and 1944, rates 1/2 to 5/6) by layered min-sum, on SISO units that share
eight extrinsic banks. It is implemented flat in ASAP7 at 800 MHz to the
long-life grade (aging derates, 80/160 ps transition limits), with 12 SRAM
macros at two SISO units (14 at four), on an L-shaped outline.

![cdec routed: unit 0 blue, unit 1 green, turbo control red, LDPC control yellow, buffers teal, macros black, notch grey](runs/2026-12-21-routed.png)

**Not signed off.** The RTL is frozen at commit a9a9b63 (see `runs/2026-12-20-rtl-freeze.rst`). The first
routed database had a full `signoff run` (SIGNOFF FAIL with 21 checks passed, `runs/2026-12-20-full-signoff.rst`).
The design has since been laid out again from synthesis with a fix for each class that failed
(`runs/2026-12-20-second-layout.rst`): a synthesis that keeps the RTL's registers
(`runs/2026-12-20-register-names.rst`), a power grid over every macro (`runs/2026-12-20-grid-over-banks.rst`),
macro clock buffers and lead sized for the 80 ps limit and FF hold, hold and slew repair on the route estimate at
both corners, the tree's guides on M5 and M6, and detailed routing on 12 threads
(`runs/2026-12-20-route-memory.rst`). The second routed database has no routing violation, meets setup and hold at
SS and FF on our own extraction and every macro's input hold at FF, and has no clock pin over 80 ps; 30 data pins remain
over 160 ps at SS, 290 um of tree wire is off M5 and M6, and sign-off has not judged it yet. Every miss stands in
`signoff/pending`.

## Targets and measured results

Figures marked *first* come from the first routed database (RTL a9a9b63, flow of commit 9cb27d6) and its full
sign-off run of commit 3e1a301 (`runs/2026-12-20-full-signoff.rst`); figures marked *second* come from the second
layout, `make route` and `make final` from commit 19f14f3 (global route of d12c432, detailed route of 06956dd) run
in `/var/cache/cdec-build` from 23:04 on 2026-12-20, with our own checks and the ECO stage's extracted timing
(`runs/2026-12-20-second-layout.rst`). A clean clone of commit 70a2aab passed `.ci/run` with an empty HOME in 21
minutes.

| target | specification | measured | from |
|---|---|---|---|
| decoder clock | 800 MHz at SS, 0.63 V, 100 C, grade derates, 40 ps setup uncertainty | second: setup WNS +14.0 ps at SS in `func` on our extraction (global route +18.0 ps on estimates); first, sign-off: +47.8 ps at SS, +285.5 ps at FF, `shift` met | ECO slow session, `logs/eco_slow.log`; first: `timing/*/setup.rpt` |
| hold at SS and FF | met, 8 ps uncertainty | second: +17.8 ps at SS and +5.1 ps at FF on our extraction (FF read after the ECO's slow session, whose 47 changed nets are estimated), every macro input met at FF by 8.3 ps or more; first, sign-off: -13.9 ps at SS, -12.5 ps at FF | ECO slow session, `make macro-report`; first: `timing/*/hold.rpt` |
| turbo, K = 6144, 6 iterations | 11,000 cycles with four units, 22,000 at two (locked goal) | 19,679 cycles at two units; goal passes | bench `workload`, sign-off `goals` |
| LDPC, N = 1944, rate 1/2, 8 iterations | 4,500 cycles with four units, 9,000 at two (locked goal) | 7,954 cycles at two units; goal passes | bench `workload`, sign-off `goals` |
| placed standard cells | the requirements estimate about 50,000; the specification plans 150,000 at two units (Size), since the logic came out three times the estimate | second: 147,413 placed, 156,473 routed; the estimate of 50,000 is not met | `scripts/check_cells.tcl` |
| outline | frozen at RTL freeze, die area at most 65,260 um2 | 291.168 x 224.100 um (65,250.7 um2), notch from (174.690, 123.390); second: 52.6% utilization placed, 56.1% routed | `floorplan.log`, `make check-floorplan` |
| SLVT share of cells | at most 35% | second: 28.5% routed | `scripts/check_cells.tcl` |
| hold buffers | under 10% of cell area | second: 1.16% (3,313 hold buffers, 241.8 um2 of 20,872.7 um2) | `scripts/check_hold.tcl` |
| scan | 16 `clk` chains within 5%, one `reg_clk` chain, shifting | second: 1,207 to 1,235 flops on `clk` (2.3% apart), 114 on `reg_clk`, 19,645 scan flops; first: 17 of 17 chains shift | `make check-floorplan-final`, `make scan-shift` |
| clock transitions | 80 ps | second, extracted: no clock pin over 80 ps (worst 71.7 ps at SS, 62.4 ps at FF); first: 10 over at SS (89.8 ps) | `make check-transitions` |
| static IR drop | within 2% per rail | second, estimate on the placed database: 0.98% on VDD (bank 3), 0.94% on VSS (bank 6); first, sign-off: 3.14% and 3.02% at bank 2 | `make ir-placed`; first: `ir` |
| transition violations at 80/160 ps | zero | second, extracted, SS: 30 data pins over (204.0 ps) on four nets, which the ECO's slow session clears; FF: none | `make check-transitions`, `logs/eco_slow.log` |
| non-leaf clock wire on M5 and M6 | all | second: 290.4 um of 11,089 um off M5 and M6 in 158 of 395 nets, longest 13.6 um; first: 380.6 um, longest 54.7 um | `make check-clock-layers` |
| clock-domain crossings | every crossing listed with its scheme | first: 7 of 7 items pass | full `signoff run`, `crossings` |
| gate-level simulation | every run passes | first: 22 of 22 runs on both netlists, random and all-ones starts | full `signoff run`, `gatesim` |
| bench | every run passes | 11 of 11 runs pass | `make test` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass (98.3% lines, 96.9% branches); 30 of 30 and 16 of 20 | `make test` |

## Status

Closed:

- specification with the physical plan, interface, integration notes and the design review table with the
  second reading's rows R2-1 to R2-5, each finding with its test (`doc/`);
- the bit-exact reference model and the generated bench cases, with the descriptor's beat count;
- the full RTL at two SISO units, frozen: synchronous reset assertion at the ports, bank read hold on a
  read-write collision, beat-counted rejection;
- the self-checking bench (11 runs), coverage and mutant bars in CI, unit benches (`make unit`); the throughput
  goals of the locked limits at two units pass;
- constraints for `func` and `shift` with the grade script (resets held inactive in `shift`, every crossing bound
  1.25 ns; `make early` passes on the second placement); the flow from synthesis to GDS on the frozen outline, with
  a synthesis that keeps the RTL's registers, a grid over every macro, repair on the route estimate at both
  corners and detailed routing with no violation (second layout);
- of the full sign-off run on the first database: lock, size, design, bench, coverage, mutants, structure, equiv,
  gatesim, crossings, grid, placement, lvs, drc (138 of 690 windows), macros, corners, parasitics, power, clocks,
  constrained, exceptions and routing pass;
- own checks on the second routed database: scan shift (17 of 17 chains), the four-state reset check, hold share
  (1.16%), floorplan with the chains traced through their hold buffers, cell count against the plan, SLVT share
  (28.5%), transitions at FF, macro supply vias and FF input hold at every macro; on the first database scan
  capture, scan coverage and clock-gating share; each check is seen to fail on a bad input;
- hand-off views (`make handoff`) written and checked on the first database; the views of the signed-off database
  are not built yet.

Open (each in `signoff/pending` with its figure):

- sign-off on the second routed database has not run (`signoff run signoff/cdec.toml --record`, about 1 h 40 min);
  its ir, drc, lvs, rtl, gatesim and slack in both modes are open until then;
- 30 data pins over 160 ps at SS on four nets; the ECO stage's slow session clears them on the extracted wires, and
  its fast session and detailed route have not run;
- non-leaf clock wire off M5 and M6: 290.4 um in 158 nets, as detailed-route jogs of up to 13.6 um near the tree
  buffers' pins (380.6 um, up to 54.7 um, on the first database);
- rtl: 232 registers not shown equal on the stitched database of the new synthesis (2,986 before), behind three
  registers without reset that Yosys makes constant and two check-lane registers;
- IR drop: the new grid estimates 0.98% and 0.94% before routing; sign-off's `ir` on it has not run;
- detailed routing takes 2 hours on 12 threads and peaks at 47.7 GB, its memory growing with the area covered and
  not with the threads; `make route` adds swap under `/var/cache` when memory and swap together are under 64 GB;
- `make signoff` from a clean checkout has not been run end to end; by the stage times it takes about 5 hours
  (about 1 h to global route, 2 h detailed route, 1 h 40 min sign-off, 50 min own checks) and resumes from the last
  saved database;
- the cell count is three times the requirements' estimate of 50,000 (the specification now plans 150,000);
- two control mutants that change nothing at the ports survive every test (100 and 105), and two more (96 and
  102) are caught only by `make idle-check` (`doc/verification.rst`).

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
| `make repair`, `make global_route`, `make route`, `make final` | clock tree, scan stitching and repair at both corners; global routing and its repair at both corners; detailed routing (six threads, up to 47 GB; the stage adds a 32 GB swap file under `/var/cache` when memory and swap are under 64 GB); fill, netlist, DEF and GDS |
| `make eco` | the ECO stage on the routed database: extraction, then at SS each driver of a data pin over 152 ps or of a register clock pin over 64 ps gets the next faster threshold flavour (same shapes, no new wire), and hold is read at FF (`10_eco.odb`, which fill reads); resizing, buffering and rerouting stay behind `eco_reroute` in `flow/eco_settings.tcl` |
| `make picture` | the layout picture of a database (`PICTURE_DB`, default the final one) |
| `make own-checks` | the project's own checks on the final database (scan shift, four-state reset check, hold share, transitions, clock layers, floorplan, cell count, scan coverage, scan capture, clock-gating share, idle check) |
| `make ir-signoff-map` | maps of sign-off's own IR drop from its last full run's voltages |
| `make bumps`, `make ir-points` | the bump map of the IR-drop check from the grid; the drop with one source point a bump |
| `make ir-placed`, `make pdn-check` | the static IR drop estimated on the placed database with the bump pads as sources; the macro supply vias of the grid |
| `make handoff`, `make check-models`, `make check-lef` | the hand-off views from the final database into `build/cdec/handoff/`; every port arc of the timing models against flat STA; the abstract's outline and pins |
| `make cases` | regenerates `tests/cases/` from the reference model (`--units 2` is what the design runs) |
| `make signoff` | the full run to GDS, `signoff run signoff/cdec.toml` and the own checks |
| `make macro-report` | supply vias on every macro stripe and FF input hold at every macro, on the final database |

`build/` may be a link to a cache folder; a stage is redone when the content of
its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cdec` |
| `tb/` | the self-checking top-level testbench and the macro simulation models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases; `tests/unit/` unit benches; `tests/own/` the own checks' benches |
| `flow/` | constraints by mode, the grade script, synthesis settings and the Tcl stages |
| `scripts/` | the own checks: floorplan and scan targets, cell count and SLVT, hold share, transitions, clock layers, macro report |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records, layout pictures and report excerpts |
