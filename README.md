# SABINE-CDEC

SABINE-CDEC is the multi-mode channel decoder slice of an automotive telematics
baseband. It decodes LTE turbo blocks (K up to 6144, QPP interleaver) by
radix-4 max-log-MAP over sliding windows, and 802.11 LDPC codewords (N = 648,
1296 and 1944, rates 1/2 to 5/6) by layered min-sum, on SISO units that share
eight extrinsic banks. It is implemented flat in ASAP7 at 800 MHz to the
long-life grade (aging derates, 80/160 ps transition limits), with 12 SRAM
macros at two SISO units (14 at four), on an L-shaped outline.

![cdec routed, seventh layout: unit 0 blue, unit 1 green, turbo control red, LDPC control yellow, buffers teal, macros black, notch grey](runs/2026-12-23-seventh-routed.png)

**Latest layout: the seventh, not signed off.** Built from synthesis with the flow of commit 760f912 (RTL of
commit 6f2435d) in a fresh clone on 2026-12-23 from 22:23 (`runs/2026-12-23-seventh-layout.rst`). It carries shift
22 in layer 3, column block 10 of the N = 1296 rate 2/3 base matrix, as IEEE Std 802.11-2012, Annex F gives it (the
table and the model held 23), and the fast corner's 4% early data term on the memories (0.86 at FF). Its sign-off:
SIGNOFF OPEN with 26 checks passed and only rtl open (2 `update_insert` registers, a `tool:` row with
`make check-update-insert` standing in). Setup and hold are met at SS and FF in both modes (+29.4 ps setup at SS,
+3.1 ps hold at FF after the ECO's hold step by threshold flavour), static IR drop is 1.04% on VDD and 1.67% on
VSS, and the own checks pass but for 139.4 um of tree wire off M5 and M6. The hand-off views in `handoff/` are this
layout's. Every miss stands in `signoff/pending`.

**Release 1.0 (commit a8a1507), not signed off.** The third layout, built by a clean `make signoff` from a fresh
clone of commit 955244e on 2026-12-21 (`runs/2026-12-21-release-1.0.rst`, notes in `doc/release-1.0.rst`):
SIGNOFF FAIL with 24 checks passed, every item of electrical and clocks met, rtl open on 3 registers. Its netlists,
GDS and hand-off views carry the wrong N = 1296 rate 2/3 entry and 0.90 early on the memories at FF
(`doc/release-1.0.rst`, Known faults).

**Earlier layouts.** The fifth (commit b84eb9f, `runs/2026-12-22-clock-routes.rst`) routed the clock nets on their
own at global route, which cured the fourth layout's clock misses: SIGNOFF OPEN, 26 passed, +14.8 ps setup at SS,
+1.2 ps hold at FF. The sixth (`runs/2026-12-23-tree-held.rst`, not taken) routed the tree first and the rest
round its wires held as fixed shapes: 71.5 um of tree wire off M5 and M6, but SIGNOFF FAIL on routing (281) and
drc (35) between tree nets and other nets. The flow routes every net together from the global route; the tree
routing steps stay as probes.

## Targets and measured results

Figures marked *seventh* come from the seventh layout (`runs/2026-12-23-seventh-layout.rst`): its final database,
the full `signoff run --record` of 00:46 on 2026-12-24 on it (which wrote `runs/signoff.csv`), the own checks beside
it, `make signoff-paths`, `make ir-signoff-map`, `make macro-report`, `make macro-lead` and `make handoff
check-models`, all from the flow of commit 760f912 with the RTL of commit 6f2435d. Figures marked *fifth* come from
the fifth layout (`runs/2026-12-22-clock-routes.rst`): its final database, the full
`signoff run --record` of 04:36 on 2026-12-22 on it (which wrote `runs/signoff.csv`), the own checks beside it,
`make signoff-paths` and `make ir-signoff-map`, all from the flow of commit b84eb9f (whose `runs/signoff.csv` the
seventh's replaced); cell counts, area, scan and
power are the same as the fourth's or within rounding, and are given for the fourth. Figures marked *fourth* come from the fourth layout (`runs/2026-12-22-fourth-layout.rst`): its final database, the
full `signoff run --record` of 02:14 on 2026-12-22 on it, the own checks beside it,
`make signoff-paths` and `make ir-signoff-map`, all from the flow of commit 1c4f51c. Figures marked *release* come
from the release run (`runs/2026-12-21-release-1.0.rst`, commit 955244e's flow), *second* from the second layout
(`runs/2026-12-21-second-signoff.rst`), *first* from the first routed database (`runs/2026-12-20-full-signoff.rst`).
The *tree stage probe* figure comes from a build of commit 0bd08c8 with the tree stage of commit 2b04dd2
(`runs/2026-12-22-tree-first.rst`); *sixth* figures come from the sixth layout, the same build carried on with the
flow of commit 3319350, its final database and the full `signoff run --record` of 01:18 on 2026-12-23 on it
(`runs/2026-12-23-tree-held.rst`; a layout that is not taken).
`.ci/run` passed with an empty HOME in 15 min 1 s on a clean clone of commit 47613e4 on 2026-12-24 (the commits
after it change only the seventh layout's record and this line); 33 min 40 s on commit 79a6ade on the slower
machine of 2026-12-23.

| target | specification | measured | from |
|---|---|---|---|
| decoder clock | 800 MHz at SS, 0.63 V, 100 C, grade derates, 40 ps setup uncertainty | seventh, sign-off: setup WNS +29.4 ps at SS in `func` (`hd_ready` to `u_regs/errors[19]`), +290.6 ps at FF, `shift` +828.0 ps at SS and +1,045.5 ps at FF; fifth, sign-off: setup WNS +14.8 ps at SS in `func` (`u_ctrl/decode_descriptor[1]` to `u_ch0/write_data[247]`), +270.7 ps at FF, `shift` +780.4 ps; fourth, sign-off: setup WNS +10.7 ps at SS in `func` (`u_in_buf/ldpc` to `u_in_buf/group_app[65]`), +307.8 ps at FF, `shift` +782.3 ps; release, sign-off: setup WNS +27.6 ps at SS in `func` (`hd_ready` to `u_regs/errors[14]`), +270.8 ps at FF, `shift` +780.1 ps; second: +14.0 ps | `timing/*/setup.rpt`, `runs/2026-12-23-seventh-paths.txt`, `runs/2026-12-22-clock-routes-paths.txt`, `runs/2026-12-22-fourth-paths.txt`, `runs/2026-12-21-release-paths.txt` |
| hold at SS and FF | met, 8 ps uncertainty | seventh, sign-off: +19.0 ps at SS and +3.1 ps at FF in both modes (bank 6's write data into its macro), after the ECO slowed 32 of bank 6's flip-flops from L to R (+1.31 ps before, on the ECO's own extraction); every macro input met at FF by 3.1 ps or more; macro clock leads -35.8 to +91.9 ps at SS and -17.3 to +59.2 ps at FF; fifth, sign-off: +20.5 ps at SS and +1.2 ps at FF in both modes (bank 7's write mask into its macro); fourth, sign-off: +21.1 ps at SS and +5.9 ps at FF in both modes (the worst at FF into bank 7's write data); release, sign-off: +18.7 ps at SS and +6.1 ps at FF in both modes; every macro input met at FF by 7.9 ps or more; first: -13.9 ps at SS, -12.5 ps at FF | `timing/*/hold.rpt`, `make macro-report`, `make macro-lead` |
| turbo, K = 6144, 6 iterations | 11,000 cycles with four units, 22,000 at two (locked goal) | seventh: 19,679 cycles at two units; goal passes | bench `workload`, sign-off `goals` |
| LDPC, N = 1944, rate 1/2, 8 iterations | 4,500 cycles with four units, 9,000 at two (locked goal) | seventh: 7,954 cycles at two units; goal passes | bench `workload`, sign-off `goals` |
| placed standard cells | the requirements estimate about 50,000; the specification plans 150,000 at two units (Size), since the logic came out three times the estimate | seventh: 162,707 placed (140,331 at synthesis by sign-off's count); fourth: 164,550 placed (140,358 at synthesis); release: 161,939 placed; the estimate of 50,000 is not met | `scripts/check_cells.tcl`, sign-off `size` |
| outline | frozen at RTL freeze, die area at most 65,260 um2 | 291.168 x 224.100 um (65,250.7 um2), notch from (174.690, 123.390); seventh: cell area 21,416.2 um2; fourth: cell area 21,548.7 um2, release: 21,341.5 um2 | `floorplan.log`, sign-off `goals` |
| SLVT share of cells | at most 35% | seventh: 27.4% (44,604 of 162,707); fourth: 27.0%; release: 27.7% | `scripts/check_cells.tcl` |
| hold buffers | under 10% of cell area | seventh: 1.95% (5,736 hold buffers, 418.5 um2 of 21,416.2 um2); fourth: 2.48% (7,333 hold buffers, 534.9 um2 of 21,548.7 um2); release: 1.97% (5,759 hold buffers, 420.1 um2 of 21,341.5 um2) | `scripts/check_hold.tcl` |
| scan | 16 `clk` chains within 5%, one `reg_clk` chain, shifting and capturing | seventh: 1,203 to 1,235 flops on `clk` (2.7% apart), 112 on `reg_clk`; 17 of 17 chains shift and capture; 19,635 of 19,640 flops on chains; fourth: 1,211 to 1,234 flops on `clk` (1.9% apart), 112 on `reg_clk`; 17 of 17 chains shift and capture; 19,635 of 19,640 flops on chains; release: 1,202 to 1,240 | `make check-floorplan-final`, `make scan-shift`, `make scan-capture`, `make scan-coverage` |
| clock transitions | 80 ps (specification); sign-off also bars 60 ps at registers' clock pins at TT | seventh, sign-off `clocks`: 16 of 16 items pass; own check: worst clock pin 66.4 ps at SS, 50.8 ps at FF, none over; fifth, sign-off `clocks`: 16 of 16 items pass, the TT bar included; own check: worst clock pin 66.4 ps at SS, 37.6 ps at FF, none over; fourth, sign-off `clocks` fails: 17 of 19,640 register clock pins over 60 ps at TT (143.96 ps at `g_bank[4].u_bank/write_data[53]`); own check: 26 pins over 80 ps at SS (151.9 ps) and 14 at FF, all behind tree nets led round the bank columns; release, sign-off: `clocks` meets every item, the TT bar included; own check at SS: 1 pin at 89.2 ps (`wire7729/A`, a wire buffer on macro 10's clock branch), 66.0 ps at FF | sign-off `clocks`, `make check-transitions` |
| static IR drop | within 2% per rail | seventh, sign-off: 1.04% (7.29 mV) on VDD at (71.1, 44.2) um and 1.67% (11.71 mV) on VSS at (147.9, 133.9) um, on the cell row under CH0's lower edge; fifth, sign-off: 1.10% (7.7 mV) on VDD at (56.8, 88.3) um and 1.10% (7.7 mV) on VSS at (57.1, 56.7) um; fourth, sign-off: 1.10% (7.71 mV) on VDD at (57.2, 88.3) um and 1.10% (7.73 mV) on VSS at (57.1, 56.7) um; release, sign-off: 1.10% (7.70 mV) on VDD at (57.7, 88.8) um and 1.15% (8.07 mV) on VSS at (57.9, 55.6) um; first: 3.14% and 3.02% at bank 2 | sign-off `ir`, `runs/2026-12-23-seventh-ir-v*.png`, `runs/2026-12-22-clock-routes-ir-v*.png`, `runs/2026-12-22-fourth-ir-v*.png`, `runs/2026-12-21-release-ir-v*.png` |
| transition violations at 80/160 ps | zero | seventh, sign-off `electrical`: none, 13 of 13 items; own check: none at either corner (worst data pin 148.3 ps at SS); fifth, sign-off `electrical`: none, 13 of 13 items; own check: none at either corner (worst data pin 150.9 ps at SS); fourth, sign-off `electrical`: none, 13 of 13 items; own check: no data pin over 160 ps (149.6 ps at SS), the clock pins above; release, sign-off `electrical`: none (worst data pin 142.7 ps at SS); own check: the one clock pin above; second: 3 data pins | sign-off `electrical`, `make check-transitions` |
| non-leaf clock wire on M5 and M6 | all | seventh: 139.4 um off M5 and M6 in 154 of 399 nets, up to 8.8 um in one net; sixth (not taken: sign-off routing and drc fail): 71.5 um off M5 and M6 in 89 nets on its final database; tree stage on the build of 2026-12-23 (`runs/2026-12-23-tree-guided.rst`): 71.5 um again; tree stage probe (`runs/2026-12-22-tree-first.rst`): the same 71.5 um on that stage's database; fifth: 147.6 um off M5 and M6 in 154 of 398 nets, longest 6.1 um; fourth: 156.9 um off M5 and M6 in 164 of 398 nets, longest 6.0 um, 143.6 um of it within 1 um of a pin; release: 239.3 um of 11,881 um off M5 and M6 in 174 of 412 nets, longest 10.4 um; second: 290.4 um; first: 380.6 um | `make check-clock-layers` |
| clock-domain crossings | every crossing listed with its scheme | seventh, fourth and release: 7 of 7 items pass | sign-off `crossings` |
| gate-level simulation | every run passes | seventh, fourth and release: 22 of 22 runs on both netlists, random and all-ones starts | sign-off `gatesim` |
| bench | every run passes | seventh: 11 of 11 runs pass (15 of 15 items); on the RTL with the old N = 1296 rate 2/3 entry, `ldpc_all` fails | `make test`, sign-off `bench` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | seventh: pass; 30 of 30 and 16 of 20 (survivors 96, 100, 102 and 105) | `make test`, sign-off `mutants` |
| power | reported | seventh: 127.9 mW at the workload (TT; macros 84.8 mW, clock 10.0 mW); fourth: 128.1 mW at the workload (TT; macros 84.8 mW); release: 127.9 mW | sign-off `power`, `handoff/cdec_power.txt` |

## Status

Closed:

- specification with the physical plan, interface, integration notes, release notes and the design review table
  with the second reading's rows R2-1 to R2-5, each finding with its test and its result on the released design
  (`doc/`); DR-9 (IR drop) and DR-15 (macro clock lead and hold) closed on the release run's sign-off figures;
- the bit-exact reference model and the generated bench cases, with the descriptor's beat count;
- the full RTL at two SISO units, frozen at commit a9a9b63 (`runs/2026-12-20-rtl-freeze.rst`) and changed since
  only in the N = 1296 rate 2/3 table entry (commit 6f2435d): synchronous reset assertion at the ports, bank read hold on a
  read-write collision, beat-counted rejection;
- the self-checking bench (11 runs), coverage and mutant bars in CI, unit benches (`make unit`, passing on the
  released design); the throughput goals of the locked limits at two units pass;
- constraints for `func` and `shift` with the grade script; the flow from synthesis to GDS on the frozen outline,
  with a power grid over every macro, slew repair at a 40% margin from placement on, repair on the route estimate at
  both corners, detailed routing with no violation, and an ECO by threshold flavour (slew, register clock pins and
  setup) that reroutes nothing;
- `make signoff` from a clean checkout within a session: 3 h 21 min to the verdict for the fourth layout
  (`runs/2026-12-22-fourth-layout.rst`), 4 h 13 min for release 1.0; the router's memory traced to the workers'
  DRC-engine set-up that it keeps per batch (`runs/2026-12-21-router-heap.rst`, `make route-heap-profile`);
- of the release run's sign-off: size, design, bench, coverage, mutants, structure, equiv, gatesim, crossings,
  grid, placement, lvs, drc (138 of 690 windows), macros, power, ir, parasitics, corners, slack, exceptions,
  constrained, sdc, routing and goals pass, and every item of electrical and clocks is met; lock passes in the
  project's checkout;
- own checks on the same database: scan shift and scan capture (17 of 17 chains), scan coverage, clock-gating
  share, the four-state reset check, the idle check, hold share (1.97%), floorplan with the chains traced, cell
  count against the plan, SLVT share (27.7%), transitions at FF, macro supply vias and FF input hold at every
  macro; each check is seen to fail on a bad input;
- of the fifth layout's sign-off: the same checks pass, clocks and electrical with every item, ir at 1.10% a rail;
  its own checks pass but for clock layers, transitions at both corners and the new `check-update-insert` (18 of 18
  flip-flops equal the RTL) included; the fourth layout's clock misses traced to tree nets that the global router
  led round the bank columns, and cured by routing the clock nets on their own;
- the N = 1296 rate 2/3 base matrix entry (layer 3, column block 10) at 22 as in IEEE Std 802.11-2012, Annex F,
  in the RTL and the model; `make check-annex-f` holds every entry of both copies to the standard, and `ldpc_all`
  and the LDPC controller's unit bench fail on the old entry (`runs/2026-12-23-seventh-layout.rst`);
- the grade's fast-corner term on the memories (0.86 early on their data arcs at FF), in the flow, sign-off and
  the FF hand-off constraints;
- of the seventh layout's sign-off: every check passes but rtl (SIGNOFF OPEN, 26 passed), hold at FF +3.1 ps
  after the ECO's hold step by flavour; its own checks pass but for clock layers;
- hand-off views (`make handoff`) built from the seventh layout's database, text views in `handoff/`; every port
  arc of the four timing model pairs within 5 ps of flat STA (`make check-models`), and the check seen to fail on
  a scaled model.

Open (each in `signoff/pending` with its figure, or listed here):

- rtl: 2 of 19,546 registers on the seventh layout (19,545 on the fifth), `update_insert` of the check lanes in
  each unit, reported as differing from the RTL.
  The netlist keeps the register under its RTL name, and `make check-update-insert` finds every one of its 18
  flip-flops equal to the RTL's rule for every value of its sources, so the row is a `tool:` row with that check
  standing in; run again with signoff 1.6d on 2026-12-23 on a new build's stitched database, it reports the
  same 2 registers (`runs/2026-12-23-tree-guided.rst`);
- non-leaf clock wire off M5 and M6: 139.4 um in 154 of 399 nets on the seventh layout, 147.6 um on the fifth
  (156.9 um on the fourth,
  239.3 um in release 1.0); on the fourth, 143.6 of its 156.9 um lay within 1 um of a pin of its net, the longest
  5.2 um on M4 to a leaf buffer under an M6 strap pair. Routing the tree nets first and alone in detail, with M2
  to M4 closed outside 0.45 um of their pins (`make route_tree`, a probe outside the stage chain), left 71.5 um
  in 89 nets, but detailed routing of the other nets round those wires read back as plain nets stalled at 555
  M1 and M2 spacing violations, 551 of them at the tree nets' own pin landings, which the router finds when it
  reads those wires back, with nothing else to route (549; `make route-reread-probe`), and which sign-off's
  checks do not list (`runs/2026-12-22-tree-first.rst`). Held as fixed shapes instead (`make route_held`), the
  rest routed cleanly in the router's view and the sixth layout kept the 71.5 um, but failed sign-off's routing
  and drc in corner-spacing and end-of-line rules between tree nets and other nets, which the router does not
  apply against special shapes (`runs/2026-12-23-tree-held.rst`); read back with guides over their own wires and
  round their pins (`make route-guided-probe`), the tree wires kept the same 549 markers through two rounds, and
  the router took none of them up (`runs/2026-12-23-tree-guided.rst`); so the flow uses none of these three;
- hold at FF on the seventh layout is met by 3.1 ps only (bank 6's write data into its macro), and by 1.31 ps
  before the ECO's hold step; the macros' clock lead, planned at 120 ps at SS, is -35.8 to +91.9 ps on the
  layout, since no stage after the join holds it;
- static IR drop on VSS rose to 1.67% on the seventh layout (1.10% on the fifth), at the cell row under CH0's
  lower edge; within the 2% of the specification, not traced further;
- the routed ECO (resize, buffer, reroute) stopped on DRT-1231 on the second layout, so the ECO changes only
  threshold flavours; detailed routing takes 1 h 10 min (fifth layout) to 1 h 47 min (release) on 12 threads
  (1 h 20 min for the seventh)
  and holds 49.0 GB, so `make route` adds a 32 GB swap file under `/var/cache` when memory and swap together are under 64 GB;
- on the slower machine of 2026-12-23 (2.0 GHz Xeon) the stages up to global route took 1 h 25 min (51 min for
  the fourth layout) and the tree stage 3.4 times as long as on 2026-12-22 (`runs/2026-12-23-tree-guided.rst`);
  a whole `make signoff` was not run there, and at those ratios it would not end within a session; on the machine
  of 2026-12-23 evening (AMD EPYC) `make final` took 2 h 20 min and the sign-off run 1 h 10 min;
- the seventh layout was built from commit 6f2435d with later commits taken in before the stages that read them,
  not by one `make signoff` from a single commit (`runs/2026-12-23-seventh-layout.rst`);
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
| `make ci` | what CI runs (`.ci/run`): `make test`, `make check-annex-f check-annex-f-fails`, then synthesis, scan, floorplan, grid and placement, the constraint checks, the floorplan and scan check, the cell count and SLVT check and `signoff run --early` on the placed database |
| `make place` | the flow through detailed placement, each stage saving its database under `build/cdec/` |
| `make repair`, `make global_route`, `make route`, `make final` | clock tree, scan stitching and repair at both corners; global routing and its repair at both corners; detailed routing (12 threads, 1 h 47 min and 49.0 GB resident in the release run; the stage adds a 32 GB swap file under `/var/cache` when memory and swap are under 64 GB); fill, netlist, DEF and GDS |
| `make eco` | the ECO stage on the routed database: extraction, then at SS each driver of a data pin over 152 ps or of a register clock pin over 64 ps, and each data cell of a setup path under 10 ps whose hold paths keep 30 ps, gets the next faster threshold flavour (same shapes, no new wire); at FF each hold path under 3 ps gets the next slower flavour on its cell with the most setup at SS, at least 40 ps (`10_eco.odb`, which fill reads); resizing, buffering and rerouting stay behind `eco_reroute` in `flow/eco_settings.tcl` |
| `make route_tree` | a probe outside the stage chain: the tree nets above the leaf buffers routed in detail alone, M2 to M4 closed outside 0.45 um of their pins (`10_route_tree.odb`; `make clock-layers-trace TRACE_DB=...` lists the wire that the clock layers check counts on it) |
| `make route_held`, `make route-reread-probe` | probes outside the stage chain on the tree stage's database: every other net routed round the tree wires held as fixed special shapes (`10_route_held.odb`, 55 min and 48.9 GB on 12 threads); the router's first rounds with nothing else to route, which list what it finds on the tree wires read back as plain nets |
| `make route-guided-probe` | a probe outside the stage chain on the tree stage's database: the tree wires read back as plain nets with guides over their own wires and pins, and `CDEC_GUIDED_ITER` rounds of the router on them alone (`flow/route_guided.tcl`, `10_route_guided_probe.odb`) |
| `make picture` | the layout picture of a database (`PICTURE_DB`, default the final one) |
| `make own-checks` | the project's own checks on the final database (scan shift, four-state reset check, hold share, transitions, clock layers, update_insert against the RTL, floorplan, cell count, scan coverage, scan capture, clock-gating share, idle check) |
| `make ir-signoff-map` | maps of sign-off's own IR drop from its last full run's voltages |
| `make bumps`, `make ir-points` | the bump map of the IR-drop check from the grid; the drop with one source point a bump |
| `make ir-placed`, `make pdn-check` | the static IR drop estimated on the placed database with the bump pads as sources; the macro supply vias of the grid |
| `make handoff`, `make check-models`, `make check-lef` | the hand-off views from the final database into `build/cdec/handoff/`; every port arc of the timing models against flat STA; the abstract's outline and pins |
| `make cases` | regenerates `tests/cases/` from the reference model (`--units 2` is what the design runs) |
| `make signoff` | the full run to GDS, then `signoff run signoff/cdec.toml -j 10` and the own checks side by side on the final database, each with its log and time (`SIGNOFF_ARGS=--record` records the figures) |
| `make signoff-paths` | the worst setup and hold path of each mode at SS and FF, cut from the last sign-off run's timing reports for a run record |
| `make route-heap-profile` | the first round of detailed routing on the global-route database under jemalloc's heap profiler (Debian's libjemalloc2), stopped after 25 minutes, and its live memory by owner (`scripts/route_heap.py`) |
| `make macro-report` | supply vias on every macro stripe and FF input hold at every macro, on the final database |
| `make macro-lead` | each macro's clock arrival and its lead over the registers that launch its worst input hold paths, at SS and FF, on the final database (a diagnostic) |
| `make check-annex-f`, `make check-annex-f-fails` | every entry of the RTL's and the model's twelve LDPC base matrices against IEEE Std 802.11-2012, Annex F, typed in `tests/fixtures/`; the same check on each copy with one wrong entry, which must fail (both in CI) |

`build/` may be a link to a cache folder; a stage is redone when the content of
its inputs changes.

Scripts that the latest layout does not need stay in the tree, outside the stage chain and CI, each with the
commit at which it last ran: `make route_tree` (the tree stage, last run on the build of commit 6d52cfd,
`runs/2026-12-23-tree-guided.rst`), `make route_held` (commit 3319350, the sixth layout), `make
route-reread-probe` (commit 38beeef), `make route-guided-probe` (commit 1c457cb), the routed ECO behind
`eco_reroute` in `flow/eco_settings.tcl` (commit fe9c8e9 on the second layout,
`runs/2026-12-21-eco-flavours.rst`) and `make route-heap-profile` (on the release run's database).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cdec` |
| `tb/` | the self-checking top-level testbench and the macro simulation models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases; `tests/unit/` unit benches; `tests/own/` the own checks' benches; `tests/fixtures/` the standard's LDPC base matrices |
| `flow/` | constraints by mode, the grade script, synthesis settings and the Tcl stages |
| `scripts/` | the own checks: floorplan and scan targets, cell count and SLVT, hold share, transitions, clock layers, update_insert against the RTL, macro report |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records, layout pictures and report excerpts |
