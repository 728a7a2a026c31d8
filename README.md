# SABINE-CDEC

SABINE-CDEC is the multi-mode channel decoder slice of an automotive telematics
baseband. It decodes LTE turbo blocks (K up to 6144, QPP interleaver) by
radix-4 max-log-MAP over sliding windows, and 802.11 LDPC codewords (N = 648,
1296 and 1944, rates 1/2 to 5/6) by layered min-sum, on SISO units that share
eight extrinsic banks. It is implemented flat in ASAP7 at 800 MHz to the
long-life grade (aging derates, 80/160 ps transition limits), with 12 SRAM
macros at two SISO units (14 at four), on an L-shaped outline.

![cdec routed: unit 0 blue, unit 1 green, turbo control red, LDPC control yellow, buffers teal, macros black, notch grey](runs/2026-12-21-routed.png)

**Not signed off.** The RTL is frozen at commit a9a9b63 (see `runs/2026-12-20-rtl-freeze.rst`). The second layout
(`runs/2026-12-20-second-layout.rst`), with the flavour ECO (`runs/2026-12-21-eco-flavours.rst`), had a full
`signoff run --record` on 2026-12-21 from 04:44 (`runs/2026-12-21-second-signoff.rst`): SIGNOFF FAIL with 23 checks
passed. Setup and hold are met at SS and FF in both modes, static IR drop is 1.16% on VDD and 1.17% on VSS, and drc,
lvs, gatesim, crossings, sdc and the goals pass. A second full run from 06:56, after the ECO's clock round (SIGNOFF FAIL with 25 passed), passes
slack and ir outright and leaves 9 register clock pins over sign-off's 60 ps at TT (62.5 ps; 12 and 64.3 ps before). What is
left: those 9 pins, 3 data pins over 160 ps at SS (179.8 ps), 232 registers that the rtl check does not show equal,
and 290 um of tree wire off M5 and M6 (our own check). For each, a fix has landed that takes effect in the next layout from
synthesis or in the ECO, and every miss stands in `signoff/pending`. A clean `make signoff` of that next layout, meant
as release 1.0, did not finish in the time available (`runs/2026-12-21-clean-build.rst`), so release 1.0 has not been
made.

## Targets and measured results

Figures marked *second* come from the second layout (`make route` from commit 19f14f3, global route of d12c432,
detailed route of 06956dd, in `/var/cache/cdec-build` from 23:04 on 2026-12-20), its flavour ECO and final database
of commit 41c7905, and the full sign-off run of 2026-12-21 04:44 (`runs/2026-12-21-second-signoff.rst`) with the own
checks beside it; where a row says so, from the second full run of 06:56 on the final database after the ECO's clock
round (commit 3a967a2), which wrote `runs/signoff.csv`. Figures marked *first* come from the first routed database (flow of commit 9cb27d6) and its full
sign-off run of commit 3e1a301 (`runs/2026-12-20-full-signoff.rst`). A clean clone of commit 70a2aab passed
`.ci/run` with an empty HOME in 21 minutes.

| target | specification | measured | from |
|---|---|---|---|
| decoder clock | 800 MHz at SS, 0.63 V, 100 C, grade derates, 40 ps setup uncertainty | second, sign-off: setup WNS +14.0 ps at SS in `func` (`hd_ready` to `u_regs/blocks[17]`), +309.5 ps at FF, `shift` +774.4 ps; +13.8 ps at SS in the second run of 06:56; first: +47.8 ps | `timing/*/setup.rpt`, `runs/2026-12-21-second-signoff-paths.txt` |
| hold at SS and FF | met, 8 ps uncertainty | second, sign-off: +17.7 ps at SS and +5.1 ps at FF in both modes; every macro input met at FF by 8.3 ps or more; first: -13.9 ps at SS, -12.5 ps at FF | `timing/*/hold.rpt`, `make macro-report` |
| turbo, K = 6144, 6 iterations | 11,000 cycles with four units, 22,000 at two (locked goal) | 19,679 cycles at two units; goal passes | bench `workload`, sign-off `goals` |
| LDPC, N = 1944, rate 1/2, 8 iterations | 4,500 cycles with four units, 9,000 at two (locked goal) | 7,954 cycles at two units; goal passes | bench `workload`, sign-off `goals` |
| placed standard cells | the requirements estimate about 50,000; the specification plans 150,000 at two units (Size), since the logic came out three times the estimate | second: 147,413 placed, 156,473 routed; the estimate of 50,000 is not met | `scripts/check_cells.tcl`, sign-off `size` |
| outline | frozen at RTL freeze, die area at most 65,260 um2 | 291.168 x 224.100 um (65,250.7 um2), notch from (174.690, 123.390); second: 46.0% utilization routed (sign-off) | `floorplan.log`, sign-off `goals` |
| SLVT share of cells | at most 35% | second: 28.5% routed | `scripts/check_cells.tcl` |
| hold buffers | under 10% of cell area | second: 1.16% (3,313 hold buffers, 241.8 um2 of 20,872.7 um2) | `scripts/check_hold.tcl` |
| scan | 16 `clk` chains within 5%, one `reg_clk` chain, shifting and capturing | second: 1,207 to 1,235 flops on `clk` (2.3% apart), 114 on `reg_clk`; 17 of 17 chains shift and capture | `make check-floorplan-final`, `make scan-shift`, `make scan-capture` |
| clock transitions | 80 ps (specification); sign-off also bars 60 ps at registers' clock pins at TT | second, after the ECO's clock round (commit 3a967a2): no clock pin over 80 ps at SS (68.0 ps); 9 register clock pins over 60 ps at TT (62.5 ps, second run of 06:56); before the round 71.7 ps at SS, 12 pins and 64.3 ps at TT | `make check-transitions`, sign-off `clocks` |
| static IR drop | within 2% per rail | second, sign-off: 1.16% (8.09 mV) on VDD and 1.17% (8.20 mV) on VSS, both at `macro_clock_buffer_0`; first: 3.14% and 3.02% at bank 2 | sign-off `ir`, `runs/2026-12-21-ir-v*-signoff.png` |
| transition violations at 80/160 ps | zero | second, sign-off: 3 data pins over at SS (179.8 ps at `_09098_/A`, two AO32x1 nets), none at FF; first: 16 | sign-off `electrical`, `make check-transitions` |
| non-leaf clock wire on M5 and M6 | all | second: 290.4 um of 11,089 um off M5 and M6 in 158 of 395 nets, longest 13.6 um; first: 380.6 um | `make check-clock-layers` |
| clock-domain crossings | every crossing listed with its scheme | second: 7 of 7 items pass | sign-off `crossings` |
| gate-level simulation | every run passes | second: 22 of 22 runs on both netlists, random and all-ones starts | sign-off `gatesim` |
| bench | every run passes | 11 of 11 runs pass | `make test` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass (98.3% lines, 96.9% branches); 30 of 30 and 16 of 20 | `make test` |
| power | reported | second: 127.5 mW at the workload (sign-off `power`, TT) | sign-off `power` |

## Status

Closed:

- specification with the physical plan, interface, integration notes and the design review table with the
  second reading's rows R2-1 to R2-5, each finding with its test (`doc/`); DR-9 (IR drop) and DR-15 (macro clock
  lead and hold) closed on sign-off figures;
- the bit-exact reference model and the generated bench cases, with the descriptor's beat count;
- the full RTL at two SISO units, frozen: synchronous reset assertion at the ports, bank read hold on a
  read-write collision, beat-counted rejection;
- the self-checking bench (11 runs), coverage and mutant bars in CI, unit benches (`make unit`); the throughput
  goals of the locked limits at two units pass;
- constraints for `func` and `shift` with the grade script; the flow from synthesis to GDS on the frozen outline,
  with a power grid over every macro, repair on the route estimate at both corners, detailed routing with no
  violation, and an ECO by threshold flavour that reroutes nothing;
- of the full sign-off run on the second layout: lock, size, design, bench, coverage, mutants, structure, equiv,
  gatesim, crossings, grid, placement, lvs, drc (138 of 690 windows), macros, power, parasitics, corners,
  exceptions, constrained, sdc, routing and goals pass, and every item of slack and ir is met;
- own checks on the same database: scan shift and scan capture (17 of 17 chains), scan coverage, clock-gating
  share, the four-state reset check, the idle check, hold share (1.16%), floorplan with the chains traced, cell
  count against the plan, SLVT share (28.5%), transitions at FF, macro supply vias and FF input hold at every
  macro; each check is seen to fail on a bad input;
- hand-off views (`make handoff`) written and checked on the first database.

Open (each in `signoff/pending` with its figure, or listed here):

- sign-off `clocks`: 9 register clock pins over 60 ps at TT (62.5 ps) on two leaf BUFx8 nets whose drivers the ECO
  has made SL (12 pins and 64.3 ps before); the specification's 80 ps at SS is met (68.0 ps);
- 3 data pins over 160 ps at SS (sign-off `electrical`, `make check-transitions`) on two AO32x1 nets that are
  already SL; the global-route stage now repairs slew with a 40% margin, which sizes them up on a trial global
  route (`runs/2026-12-21-global-route-margin.rst`), but has not been routed;
- rtl: 232 registers not shown equal on the second layout; the synthesis of commit 013d182 leaves 3 on a stitched
  database (`runs/2026-12-21-constant-registers.rst`), not laid out yet; update_insert of check lane 0 (likely the
  13 of its 22 bits that no logic reads, which synthesis removes) and
  desc_ready remain;
- non-leaf clock wire off M5 and M6: 290.4 um in 158 nets, where one-row M6 guides under the grid's strap pairs
  sent the router to M4; the guides are now widened, not routed yet;
- the routed ECO (resize, buffer, reroute) walks the whole die at 47 GB and stopped on DRT-1231, so the ECO changes
  only threshold flavours; detailed routing takes 2 hours on 12 threads and peaks at 47.7 GB, its memory growing
  with the area covered and not with the threads; `make route` adds swap under `/var/cache` when memory and swap
  together are under 64 GB;
- `make signoff` from a clean checkout does not fit in six hours on this machine: a run from commit 51f15b4 on a new
  machine took 1 h 52 min to global route (73 min of it the route-estimate slew repair at the 40% margin) and was
  still in detailed routing's third round at 17:30, 3 h 11 min after the stage began, the router at 47.8 GB with up to 17 GB in swap
  (`runs/2026-12-21-clean-build.rst`); with 15 min of ECO and fill and 1 h 47 min of sign-off it needs well over 6 h, and a new machine keeps no database to resume from; the third layout (its synthesis keeps the
  registers that only load a 1, slew repair at 40%, widened tree guides, the ECO's setup round) has therefore not
  been routed;
- hand-off views of a signed-off database and release 1.0 are not built yet;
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
| `make repair`, `make global_route`, `make route`, `make final` | clock tree, scan stitching and repair at both corners; global routing and its repair at both corners; detailed routing (12 threads, up to 47.8 GB; the stage adds a 32 GB swap file under `/var/cache` when memory and swap are under 64 GB); fill, netlist, DEF and GDS |
| `make eco` | the ECO stage on the routed database: extraction, then at SS each driver of a data pin over 152 ps or of a register clock pin over 64 ps, and each data cell of a setup path under 10 ps whose hold paths keep 30 ps, gets the next faster threshold flavour (same shapes, no new wire), and hold is read at FF (`10_eco.odb`, which fill reads); resizing, buffering and rerouting stay behind `eco_reroute` in `flow/eco_settings.tcl` |
| `make picture` | the layout picture of a database (`PICTURE_DB`, default the final one) |
| `make own-checks` | the project's own checks on the final database (scan shift, four-state reset check, hold share, transitions, clock layers, floorplan, cell count, scan coverage, scan capture, clock-gating share, idle check) |
| `make ir-signoff-map` | maps of sign-off's own IR drop from its last full run's voltages |
| `make bumps`, `make ir-points` | the bump map of the IR-drop check from the grid; the drop with one source point a bump |
| `make ir-placed`, `make pdn-check` | the static IR drop estimated on the placed database with the bump pads as sources; the macro supply vias of the grid |
| `make handoff`, `make check-models`, `make check-lef` | the hand-off views from the final database into `build/cdec/handoff/`; every port arc of the timing models against flat STA; the abstract's outline and pins |
| `make cases` | regenerates `tests/cases/` from the reference model (`--units 2` is what the design runs) |
| `make signoff` | the full run to GDS, then `signoff run signoff/cdec.toml -j 10` and the own checks side by side on the final database, each with its log and time (`SIGNOFF_ARGS=--record` records the figures) |
| `make signoff-paths` | the worst setup and hold path of each mode at SS and FF, cut from the last sign-off run's timing reports for a run record |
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
