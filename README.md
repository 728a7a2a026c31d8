# SABINE-CDEC

SABINE-CDEC is the multi-mode channel decoder slice of an automotive telematics
baseband. It decodes LTE turbo blocks (K up to 6144, QPP interleaver) by
radix-4 max-log-MAP over sliding windows, and 802.11 LDPC codewords (N = 648,
1296 and 1944, rates 1/2 to 5/6) by layered min-sum, on SISO units that share
eight extrinsic banks. It is implemented flat in ASAP7 at 800 MHz to the
long-life grade (aging derates, 80/160 ps transition limits), with 12 SRAM
macros at two SISO units (14 at four), on an L-shaped outline.

![cdec routed: unit 0 blue, unit 1 green, turbo control red, LDPC control yellow, buffers teal, macros black, notch grey](runs/2026-12-20-routed.png)

**Not signed off.** The RTL is frozen at commit a9a9b63 (see `runs/2026-12-20-rtl-freeze.rst`). The figures
below come from the first routed database (flow of commit 9cb27d6) and its full `signoff run` (SIGNOFF FAIL with
21 checks passed, `runs/2026-12-20-full-signoff.rst`). Since then the flow has changed in every class that failed,
and the design is being laid out again from synthesis with it: a synthesis that keeps the RTL's registers
(`runs/2026-12-20-register-names.rst`), a power grid over every macro with wider M8 and M9 straps
(`runs/2026-12-20-grid-over-banks.rst`, 0.97% and 0.93% estimated before routing), macro clock buffers and
lead sized for the 80 ps limit and FF hold, hold and slew repaired on the route estimate at both corners with
margins from the first database's extraction, and the tree's guides kept on M5 and M6. Those changes have not
been through detailed routing or sign-off yet; every miss stands in `signoff/pending` with the first database's
figure.

## Targets and measured results

Figures come from the RTL of commit a9a9b63 with the flow of commit d048a39 through global routing
(record `runs/2026-12-20-free-placement.rst`) and of commit 9cb27d6 from detailed routing on (records
`runs/2026-12-20-detailed-route.rst` and `runs/2026-12-20-first-signoff.rst`), run stage after stage in
`/var/cache/cdec-build`, and from the full sign-off run of commit 3e1a301 on that database
(`runs/2026-12-20-full-signoff.rst`). A clean clone of commit f53dc7a run through `.ci/run` with an empty HOME
passed in 23 minutes.

| target | specification | measured | from |
|---|---|---|---|
| decoder clock | 800 MHz at SS, 0.63 V, 100 C, grade derates, 40 ps setup uncertainty | routed, sign-off STA in `func`: setup WNS +47.8 ps at SS, +285.5 ps at FF (placed +29.6 ps, global route +7.0 ps on estimates); `shift` met | full `signoff run`, `timing/*/setup.rpt` |
| hold at SS and FF | met, 8 ps uncertainty | routed, sign-off STA: -13.9 ps at SS (4 endpoints, `llr_data[191]` into the input buffer), -12.5 ps at FF (249 endpoints, bank inputs), the same in both modes | full `signoff run`, `timing/*/hold.rpt` |
| turbo, K = 6144, 6 iterations | 11,000 cycles with four units, 22,000 at two (locked goal) | 19,679 cycles at two units; goal passes | bench `workload`, sign-off `goals` |
| LDPC, N = 1944, rate 1/2, 8 iterations | 4,500 cycles with four units, 9,000 at two (locked goal) | 7,954 cycles at two units; goal passes | bench `workload`, sign-off `goals` |
| placed standard cells | the requirements estimate about 50,000; the specification plans 150,000 at two units (Size), since the logic came out three times the estimate | 146,201 placed, 154,632 after the tree, repair and global route; the estimate of 50,000 is not met | `scripts/check_cells.tcl` |
| outline | frozen at RTL freeze, die area at most 65,260 um2 | 291.168 x 224.100 um (65,250.7 um2), notch from (174.690, 123.390); utilization 52.0% at freeze, reported since | `floorplan.log`, `make check-floorplan` |
| SLVT share of cells | at most 35% | 27.7% at global route | `scripts/check_cells.tcl` |
| hold buffers | under 10% of cell area | 1.48% (4,123 hold buffers, 300.9 um2 of 20,272.1 um2) on the final database | `scripts/check_hold.tcl`, `make macro-report` |
| scan | 16 `clk` chains within 5%, one `reg_clk` chain, shifting | 1,123 to 1,160 flops (3.19% apart), 114 on `reg_clk`; 17 of 17 chains shift in the final netlist | `stitch.log`, `make scan-shift` |
| clock transitions | 80 ps | routed, extracted: 10 clock pins over 80 ps at SS (worst 89.8 ps, the macro clock buffers), none at FF | `make check-transitions` |
| static IR drop | within 2% per rail | 3.14% on VDD, 3.02% on VSS at bank 2, bump pads as sources, 125.4 mW (one point a bump: 5.03% and 4.69%) | full `signoff run`, `ir`; `make ir-points` |
| transition violations at 80/160 ps | zero | routed, extracted, SS: 10 clock and 16 data pins over (worst 174.1 ps); FF: none | `make check-transitions`, sign-off `electrical` |
| non-leaf clock wire on M5 and M6 | all | 380.6 um of 10,594 um off M5 and M6 in 149 of 373 nets | `make check-clock-layers` |
| clock-domain crossings | every crossing listed with its scheme | 7 of 7 items pass | full `signoff run`, `crossings` |
| gate-level simulation | every run passes | 22 of 22 runs on both netlists, random and all-ones starts | full `signoff run`, `gatesim` |
| bench | every run passes | 11 of 11 runs pass | `make test` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass (98.3% lines, 96.9% branches); 30 of 30 and 16 of 20 | `make test` |

## Status

Closed:

- specification with the physical plan, interface, integration notes and the design review table with the
  second reading's rows R2-1 to R2-5 (`doc/`);
- the bit-exact reference model and the generated bench cases, with the descriptor's beat count;
- the full RTL at two SISO units, frozen: synchronous reset assertion at the ports, bank read hold on a
  read-write collision, beat-counted rejection;
- the self-checking bench (11 runs), coverage and mutant bars in CI, unit benches (`make unit`);
- constraints for `func` and `shift` with the grade script (resets held inactive in `shift`); the flow on the L with
  CH0 upright, free placement, scan stitching by leaf cluster, the `scan_en` tree, a clock tree built for the 80 ps
  limit with the macros clocked ahead of their registers, repair at SS and FF, global routing without overflow,
  detailed routing with no violation, fill, netlists, DEF and GDS;
- of the full sign-off run: lock, size, design, bench, coverage, mutants, structure, equiv, gatesim, crossings,
  grid, placement, lvs, drc (138 of 690 windows), macros, corners, parasitics, power, clocks, constrained,
  exceptions and routing pass;
- own checks on the final database: scan shift (17 of 17 chains), four-state reset check, hold share, floorplan
  and cell count pass, each seen to fail on a bad input.

Open (each in `signoff/pending` with its figure from the first routed database):

- hold at SS and FF (worst -13.9 ps), 16 data pins over 160 ps and 10 clock pins over 80 ps at SS, and five
  macros short of their input hold at FF by up to 12.5 ps: the new flow repairs them before routing (macro clock
  buffers BUFx12 and a 120 ps lead, hold margins of 30 ps at SS and 12 ps at FF, slew margin 30%), and the ECO
  stage (`make eco`) takes what extraction shows beyond that;
- non-leaf clock wire off M5 and M6 (380.6 um in 149 nets): 211 um of it came from the global router's guides,
  which the flow now moves to M5 and M6; the rest are detailed-route jogs near pins;
- rtl: 232 registers not shown equal on the stitched database of the new synthesis (2,986 before), from three
  registers without reset that Yosys makes constant and two check-lane registers; equiv passes;
- IR drop: 3.14% on VDD and 3.02% on VSS at bank 2 on the first database; the new grid estimates 0.97% and 0.93%
  before routing;
- sdc: the shift mode's crossing bound is fixed (every bound 1.25 ns, `make early` passes) and awaits the next
  routed database;
- detailed routing takes about 2.5 hours and peaks at 46.7 GB at six threads; `make route` adds swap under
  `/var/cache` when memory and swap together are under 64 GB;
- the cell count is three times the requirements' estimate of 50,000 (the specification now plans 150,000);
- four control mutants that change nothing at the ports survive (`doc/verification.rst`).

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
| `make eco` | the ECO stage on the routed database: extraction, repair at SS and at FF, detailed routing of the changed nets (`10_eco.odb`, not yet read by fill) |
| `make picture` | the layout picture of a database (`PICTURE_DB`, default the final one) |
| `make own-checks` | the project's own checks on the final database (scan shift, four-state reset check, hold share, transitions, clock layers, floorplan, cell count, macro report) |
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
