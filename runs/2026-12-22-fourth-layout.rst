Fourth layout: synthesis without re-encoded state machines, stronger clock wire buffers, widened tree guides
============================================================================================================

``make place CDEC_THREADS=8`` ran on a fresh clone of commit 6849016 into an
empty build folder under ``/var/cache`` from 23:54 on 2026-12-21, on the
machine of 15 cores and 47 GB with the routing stage's swap file from the
release run. Commit 3adb849 (tree stage and global-route guides) was pulled
into the clone before the tree stage started, and commit 1c4f51c (an own
check only) during global routing; then ``make global_route CDEC_THREADS=8``
and ``make signoff CDEC_THREADS=8 CDEC_ROUTE_THREADS=12
SIGNOFF_ARGS=--record`` ran in the same clone and build folder. Every stage
input of synthesis and placement is the same in 6849016 and 1c4f51c, and a
stage is redone only when its inputs' content changes, so the run is that of
commit 1c4f51c. Sign-off's ``lock`` check was not applicable in the clone
(no locked limits beside it). Nothing in the run was done by hand.

What is new against release 1.0 (``2026-12-21-release-1.0.rst``):

- synthesis encodes no state machine anew (commit 88643f0), so that
  ``u_in_buf.desc_ready`` keeps its RTL register;
- the tree stage makes every buffer that ``repair_clock_nets`` adds a BUFx8
  at least (55 of 64 were smaller, down to BUFx3 in the SL flavour; one such
  buffer gave release 1.0's 89.2 ps clock pin);
- the global-route stage widens the global router's own M5 and M6 guides of
  the tree nets above the leaf buffers by a gcell (6,727 guides of 394 nets).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 4 min 33 s
     - 0.7 GB
   * - modules, scan, floorplan, grid
     - 37 s
     - 0.8 GB
   * - global placement, placement
     - 4 min 19 s
     - 3.1 GB
   * - clock tree, scan stitching
     - 1 min 56 s
     - 2.5 GB
   * - repair at SS and at FF
     - 3 min 48 s
     - 2.1 GB
   * - global route and its repair at SS
     - 33 min 48 s
     - 3.8 GB
   * - the same at FF, with the guide edits
     - 2 min 26 s
     - 3.0 GB
   * - detailed routing, 12 threads
     - 1 h 21 min 30 s (pin access 5 min 50 s; rounds 0 to 3: 22 min 45 s,
       23 min 39 s, 16 min 23 s, 8 min 54 s)
     - 48.9 GB resident (time), with up to about 14 GB in swap
   * - ECO at SS and at FF, with their extractions
     - 6 min 30 s (136.9 s and 142.9 s in the two repair sessions)
     - 3.8 GB
   * - fill, netlists, DEF, GDS
     - 21 s
     - 1.6 GB
   * - sign-off command (``-j 10``), with the own checks beside it
     - 1 h 0 min 19 s (own checks 34 min 5 s)
     - 14.7 GB (own checks 4.0 GB)

The final database was written at 02:14:19, 2 h 20 min after the start
(release 1.0: 2 h 50 min), and the verdict came at 03:14:58, 3 h 21 min
after the start (4 h 13 min).

Global route and detailed routing
---------------------------------

Global route at SS: no overflow, 1,381,396 um before repair; on the route
estimate after the repair, setup WNS +0.60 ps and hold +25.30 ps at SS
(2,450 slew and setup buffers in 1,279 nets, 231 hold buffers), 34 slew
violations on the estimate; at FF hold +11.09 ps after 1,165 hold buffers;
353.4 um of tree guides in 23 nets moved from M2 to M4 to M5 and M6.

Detailed routing: 51,713, 9,785, 7,903, 513, 104, 12, 6, 6 and 0
violations in rounds 0 to 8; 1,094,312 um of wire and 1,750,932 vias. The
ECO found setup +10.75 ps and hold +21.13 ps at SS with 22 slew violations,
swapped 4 drivers over the slew limit (one a leaf clock buffer) and 3 more
leaf clock buffers to faster flavours, found no
setup path under 10 ps and changed no wire; at FF setup +259.2 ps and hold
+5.85 ps.

Sign-off
--------

``signoff run signoff/cdec.toml -j 10 --record`` from 02:14:39: **SIGNOFF
FAIL**, 25 passed; failed: clocks; open: rtl. It wrote ``runs/signoff.csv``.
Worst paths of each mode at SS and FF: ``2026-12-22-fourth-paths.txt``
(``make signoff-paths``).

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, ``func``
     - +10.7 ps at SS (``u_in_buf/ldpc`` to ``u_in_buf/group_app[65]``),
       +223.6 ps at TT, +307.8 ps at FF (register paths; outputs +57.6 ps
       at SS)
   * - setup, ``shift``
     - +782.3 ps at SS, +1,026.7 ps at FF
   * - hold, both modes
     - +21.1 ps at SS, +17.6 ps at TT, +5.9 ps at FF (``g_bank[7]`` write
       data into its macro)
   * - static IR drop
     - 1.10% (7.71 mV) on VDD at (57.2, 88.3) um and 1.10% (7.73 mV) on VSS
       at (57.1, 56.7) um, beside bank 0 and bank 2
       (``2026-12-22-fourth-ir-vdd.png``, ``2026-12-22-fourth-ir-vss.png``)
   * - power
     - 128.1 mW at the workload (TT; macros 84.8 mW)
   * - electrical
     - pass, 13 of 13
   * - clocks
     - **fail**, 14 of 16: transition at the registers' clock pins at TT,
       143.96 ps against 60 ps at ``g_bank[4].u_bank/write_data[53]`` (17 of
       19,640 pins), in ``func`` and in ``shift``
   * - rtl
     - open: 2 of 19,545 registers reported as differing,
       ``g_unit[u].u_siso.u_check.g_lane[0].u_lane.update_insert``
       (``u_in_buf.desc_ready`` now pairs; 3 in release 1.0)
   * - lock, frozen, antenna, rebuilt, levels, faults, record
     - not applicable
   * - the other 23 checks
     - pass: size, bench, structure, design, equiv, coverage, grid, gatesim
       (22 of 22), mutants, lvs, drc (138 of 690 windows), placement,
       crossings, parasitics, slack, corners, macros, power, constrained,
       exceptions, sdc, ir, routing, goals

Own checks
----------

``make own-checks`` beside the sign-off command: FAIL on two checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, scan capture, scan coverage
     - pass: 17 of 17 chains shift and load, capture and unload (1,211 to
       1,234 flops on the ``clk`` chains); 19,635 of 19,640 flops on chains,
       the 5 off are synchronizer first stages
   * - clock gating, four-state reset, idle check
     - pass
   * - hold share
     - pass: 7,333 hold buffers, 534.9 um2 of 21,548.7 um2 (2.48%)
   * - transitions
     - **fail**: 26 clock pins over 80 ps at SS (worst 151.9 ps at
       ``clkbuf_leaf_76_clk_regs/A``) and 14 at FF (145.5 ps); no data pin
       over 160 ps (149.6 ps at SS)
   * - clock layers
     - **fail**: 156.9 um of non-leaf clock wire off M5 and M6 in 164 of 398
       nets (239.3 um in release 1.0), longest 6.0 um
   * - update_insert against the RTL (new)
     - pass: 18 of 18 flip-flops equal the RTL in all 256 cases each
   * - floorplan, cell count, SLVT share
     - pass: utilization 57.4% of the L core, 164,550 placed cells against
       about 150,000, 27.0% SLVT

Findings
--------

**Clock transitions.** Both the sign-off miss and the own check's lie behind
a few tree nets that the global router led round the bank columns. The net
``clknet_5_3__leaf_clk_regs`` from ``clkbuf_5_3__f_clk_regs`` (41, 69) um has
its pins within 79.6 um (half-perimeter) but 244 um of wire: its guides and
wire run down past bank 2 to y = 17 um and back up on the far side of bank 0
to the leaf buffers at (60, 80) and (64, 69) um. Its driver switches in
45.9 ps, and the far leaf buffers see 151.9 ps at SS. Eight clock nets reach
over 15 um beyond their pins' box this way, among them the leaf nets
``clknet_leaf_327_clk_regs`` (bank 4's registers, the sign-off miss),
``clknet_leaf_18_clk_regs`` and ``clknet_leaf_75_clk_regs``. Release 1.0's
final database had one (``net7729``, 114.5 um of wire for pins 29.8 um
apart), behind its 89.2 ps pin. M6 over bank 0 has room: 126 horizontal M6
wires cross x = 50 um there, of about 330 free tracks. The cause is the
routing of clock and signal nets together: with every other signal net
marked special, the global router gives the same tree no detour at all (only
the two port nets reach beyond their box, by 17 and 23 um), and the signal
nets keep their guides. Commit b84eb9f routes the clock nets again on their
own in the global-route stage, before the tree guides are edited.

**Clock layers.** Of the 156.9 um left, 143.6 um lie in segments that touch a
pin of their net or come within 1 um of one (131 segments of 0.5 to 1 um
hold 89.3 um), and 13.3 um lie further from any pin. The longest, 5.2 um on
M4, runs to the input of ``clkbuf_leaf_125_clk_regs`` at y = 110.9 um, right
under the M6 strap pair (VSS 110.53 to 110.82 um, VDD 110.91 to 111.20 um).

**rtl.** The register that the check names after lane 0's port is
``update_insert`` of ``cdec_check_lanes``. The netlist keeps its nine bits
that ``LAST_EDGES`` uses under their RTL names (``u_check/update_insert[k]``);
the other thirteen only load 0 and are removed. The own check
``make check-update-insert`` evaluates the fan-in of each of the 18
flip-flops for every value of the registers and ports that start it and
finds each equal to the RTL's rule, ``rst ? 0 : fill_valid &&
pass_last_edge == k``; ``equiv`` proves the final netlist equal to the
synthesised one. The check's difference is not shown by that evaluation.

Layout: ``2026-12-22-fourth-routed.png``.
