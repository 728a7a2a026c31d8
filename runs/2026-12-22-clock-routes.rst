Fifth layout: clock nets routed on their own at global route
============================================================

The fourth layout (``2026-12-22-fourth-layout.rst``) failed sign-off's
``clocks`` check on 17 register clock pins behind tree nets that the global
router had led round the bank columns. Commit b84eb9f routes the clock nets
again on their own in the global-route stage, with every other signal net
marked special for that run so that it keeps its guides, before the tree
guides are edited. The fifth layout is the fourth's synthesis, placement,
tree and repair with that global-route stage and everything after it.

``make global_route CDEC_THREADS=8`` ran from 03:01 on 2026-12-22 on a fresh
clone of commit b84eb9f, whose build folder was a copy of the fourth
layout's up to the repaired tree (``8_cts.odb``), so synthesis, placement,
tree and repair were not run again: their inputs are the same in 1c4f51c and
b84eb9f. Global route at SS ran again because its script changed, and wrote
a database equal byte for byte to the fourth layout's. Then ``make final
CDEC_THREADS=8 CDEC_ROUTE_THREADS=12`` and ``make signoff CDEC_THREADS=8
CDEC_ROUTE_THREADS=12 SIGNOFF_ARGS=--record`` in the same clone. Nothing was
done by hand.

Global route and detailed routing
---------------------------------

At SS as in the fourth layout (setup +0.60 ps, hold +25.30 ps on the
estimate; 15 min 19 s this time, 33 min 48 s in the fourth layout's run on a
busier machine). At FF: hold +11.09 ps after 1,165 hold buffers; then the
clock nets routed on their own (164,195 signal nets kept as routed),
226.9 um of tree guides in 21 nets moved from M2 to M4 to M5 and M6 (353.4 um
in 23 before), 5,594 M5 and M6 guides of 394 tree nets widened. The stage
took 2 min 13 s.

Detailed routing (12 threads), 1 h 10 min 13 s: pin access 3 min 32 s,
rounds 0 to 3 in 17 min 22 s, 22 min 11 s, 14 min 59 s and 8 min 11 s;
52,354, 9,649, 7,581, 425, 32, 2, 2 and 0 violations in rounds 0 to 7;
1,093,788 um of wire and 1,752,227 vias; 48.8 GB resident (time), with up to
about 17 GB in swap.

Of the eight clock nets that reached over 15 um beyond their pins' box in the
fourth layout, none does; ``clknet_5_3__leaf_clk_regs`` (25 pins within
79.6 um) has 180.4 um of wire against 244 um before.

ECO at SS: setup +6.25 ps and hold +20.47 ps on the extraction, 22 slew
violations; 3 drivers swapped to faster flavours; no register clock pin
driven over 64 ps (3 in the fourth layout); the setup round found 2 paths
under 10 ps and swapped 26 of their 43 data cells, after which setup read
+14.84 ps. At FF setup +270.7 ps and hold +1.23 ps. No wire changed. Final
database at 04:35:26.

Sign-off
--------

``signoff run signoff/cdec.toml -j 10 --record`` from 04:36 (``make
signoff``): **SIGNOFF OPEN**, 26 passed; open: rtl; not applicable: lock (no locked limits in the clone), frozen, antenna, rebuilt, levels, faults, record. The run took 56 min 57 s (16.9 GB). It wrote ``runs/signoff.csv``. Worst paths of each
mode at SS and FF: ``2026-12-22-clock-routes-paths.txt``.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, ``func``
     - +14.8 ps at SS (``u_ctrl/decode_descriptor[1]`` to
       ``u_ch0/write_data[247]``), +270.7 ps at FF
   * - setup, ``shift``
     - +780.4 ps at SS, +1,026.2 ps at FF
   * - hold, both modes
     - +20.5 ps at SS, +1.2 ps at FF (``g_bank[7].u_bank/write_mask[46]``
       into its macro)
   * - static IR drop
     - 1.10% (7.7 mV) on VDD at (56.8, 88.3) um and 1.10% (7.7 mV) on VSS at
       (57.1, 56.7) um (``2026-12-22-clock-routes-ir-vdd.png``,
       ``2026-12-22-clock-routes-ir-vss.png``)
   * - clocks
     - **pass**, 16 of 16 (17 register clock pins over the TT bar in the
       fourth layout)
   * - electrical
     - pass, 13 of 13
   * - rtl
     - open: the same 2 registers, ``update_insert``, as in the fourth layout
   * - the other checks
     - pass: size, bench, structure, design, equiv, coverage, gatesim (22 of
       22), mutants, lvs, crossings, drc (138 of 690 windows), grid,
       placement, parasitics, slack, corners, constrained, exceptions, sdc,
       power (128.1 mW, macros 84.8 mW), macros, ir, routing, goals

Own checks
----------

``make own-checks`` beside the sign-off command (28 min 44 s): FAIL on clock
layers alone.

- transitions: **pass** at both corners; worst clock pin 66.4 ps at SS
  (``macro_clock_buffer_0/Y``) and 37.6 ps at FF, worst data pin 150.9 ps at
  SS (26 and 14 clock pins over 80 ps in the fourth layout);
- clock layers: fail, 147.6 um of non-leaf clock wire off M5 and M6 in 154
  of 398 nets (156.9 um in 164 before), longest 6.1 um;
- ``check-update-insert``: pass, 18 of 18 flip-flops;
- scan shift and capture (17 of 17 chains), scan coverage (19,635 of 19,640
  flops), clock gating, four-state reset, idle check, hold share (2.48%),
  floorplan (57.4% of the L core), cell count (164,550 against about
  150,000), SLVT share (27.0%): pass.

Layout: ``2026-12-22-clock-routes-routed.png``.
