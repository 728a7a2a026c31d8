Clock wire at tree pins under the power straps
==============================================

The fifth layout (``2026-12-22-clock-routes.rst``) left 147.6 um of non-leaf
clock wire off M5 and M6. To tell congestion from the pin and grid geometry,
the clock nets were routed alone on a new build of commit e901550 (fresh clone,
empty build folder, 2026-12-22 on a new machine; synthesis 4 min 14 s, global
route at SS 25 min 15 s). The experiment scripts were not committed, and no
layout or sign-off ran from them.

Clock nets routed alone
-----------------------

On the repaired tree (``8_cts.odb``) every signal net but the clock nets was
marked special, the global router ran as the global-route stage runs it, the
stage's tree guide edits were applied (226.9 um of guides in 21 nets moved,
5,596 M5 and M6 guides of 394 tree nets widened), and ``detailed_route``
(8 threads, 10 rounds, 24 min, 36 GB peak) routed the clock nets only.
``make check-clock-layers``'s script on that database::

  check_clock_layers: 398 nets above the leaf buffers, 1165 leaf nets, allowed layers M5 M6
  check_clock_layers: M4        324.0 um
  check_clock_layers: 209.8 um on other layers, 475.7 um of landing jogs within 0.5 um of a pin
  check_clock_layers FAIL: 209.8 um of non-leaf clock wire off M5 M6 in 151 nets

With no signal wire in the way the miss is larger than on the routed fifth
layout, so it is not congestion. Sorted by the nearest pin of the same net
(218.4 um in 253 segments, M7 jogs included), 195.6 um lies within 1 um of a
pin, and 139.5 um at pins whose centre lies under an M6 strap pair (within
0.3 um of its edges), 44.4 um under an M5 pair.

The longest, 20.2 um on M4, feeds the clock gate of unit 1
(``g_unit[1].u_siso/u_gate/u_icg/CLK``, pin at y = 61.90 to 61.98 um) from a
wire buffer 17 um above it. Its guides were M5 down from the buffer and an
M6 run 1.71 um tall (y = 60.99 to 62.70 um) across to the gate, with M4
guides only in the two pin gcells. The detailed router came down M5, turned
onto M4 at y = 62.56 um under the M6 pair over the gate's row, and ran 20 um
outside its M4 guides to the gate, rather than take a free M6 track lower in
its guide and two more vias. Pins under a strap pair draw the tree wire down
to M4 before it reaches them.

Tree cells moved clear of the straps
------------------------------------

A placement step was tried on the same database: every tree cell with a pin
on a tree net under an M5 or M6 strap band (0.15 um added to each edge) moves
to the nearest spot, up to 6 rows and 24 sites away, where none is, and the
rest of the design is legalised round the tree cells. 784 of 1,559 tree cells
moved, the largest displacement 3.8 um, HPWL +0.1%. Routed alone in the same
way, the clock wire off M5 and M6 fell from 209.8 to 180.5 um (M4 from 324.0
to 286.6 um). That is a small gain for moving half the tree, so the step is not
in the flow; the cause it leaves (the router's own layer choice outside the
guides) needs a different fix.

Hold margin at FF
-----------------

With the fast corner's hold margin at global route raised from 12 to 18 ps
(bank 7's write mask was 1.2 ps over the memory's input hold at FF on the
fifth layout), the fast session found 13,922 endpoints under the margin and
inserted 14,039 hold buffers (+3.5% of cell area, 25 min 27 s), and still
ended 6.5 ps under the margin::

  [INFO RSZ-0046] Found 13922 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -25.529 | -3817.188 | g_bank[0].u_bank/write_data[15]$_DFF_P_/D
      final |       0 |   14039 |            0 |    +3.5% |   6.539 |   0.000 | g_bank[1].u_bank/write_address[2]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

That trebles the hold cells for 6 ps, so the margin stays at 12 ps and FF hold
stays a listed weakness (+1.2 ps on the fifth layout).

rtl check with the new sign-off version
---------------------------------------

``signoff run --only rtl`` (signoff 1.6d) on the stitched database of this
build's synthesis, through a copy of the configuration that names it (313 s):
2 of 19,545 registers differ, the same two ``update_insert`` registers as
before. The pending row stays a tool row.

Hand-off views
--------------

The sign-off command's notes now warn that a block's timing view written with
several corners loaded gets the slow clock-to-output, and that the clock
port's driving cell enters every arc. ``flow/handoff.tcl`` already runs one
session per corner and mode with one corner's Liberty read, and sets the
inputs' drive to 0 before ``write_timing_model``, so release 1.0's views
stand.
