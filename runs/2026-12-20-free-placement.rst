Free placement clears global routing
====================================

The four placements of the global-route record kept each unit and the input
buffer in a placement region of its own, and global placement stopped at 20%
density overflow, because the regions spread more slowly than the rest of
the logic and diverged below that. Detailed placement then pushed the
overlapping cells up to 100 um aside into dense patches, with empty rows
beside them, and global routing never removed its overflow at the notch
corner.

We took the placed netlist of the frozen RTL (synthesis of a9a9b63) through
global placement again with the regions removed and the stop at 10%
overflow, and probed global routing on the placed database with the flow's
reserves (35% on M2, 25% above) and ten rounds:

.. list-table::
   :header-rows: 1

   * - placement
     - stop
     - HPWL at the stop (um)
     - placed WNS at SS (ps)
     - global route
   * - unit and input-buffer regions
     - 20% (unit 0 region)
     - 911,500
     - -66.1
     - overflow not removed in 100 rounds
   * - free, by wire length
     - 10%, iteration 701
     - 755,600
     - +29.6
     - no overflow after 3 extra rounds, 23.2% of the tracks
   * - free, routability-driven
     - 10%
     - 759,300
     - +17.5
     - no overflow, 23.3% of the tracks

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              968197        421279           43.51%             0 /  0 /  0
   M3             1576791        563084           35.71%             0 /  0 /  0
   M4             1210335        338108           27.94%             0 /  0 /  0
   M5             1249208        135174           10.82%             0 /  0 /  0
   M6              871376         96946           11.13%             0 /  0 /  0
   M7              879044         12917            1.47%             0 /  0 /  0
   Total          6754951       1567508           23.21%             0 /  0 /  0

The units still gather around their own stacks and channel memories, and the
input buffer settles at the notch corner between the banks, CH0's channel
and the LLR pins (``2026-12-20-free-placement.png``, from ``make picture`` on the placed database). The flow now places freely
(commit c9be01e); the input buffer's packing stays as frozen.

Clock transitions
-----------------

The first tree on the free placement had 173 clock-network pins over the
grade's 80 ps at SS, up to 211 ps, all but four of them inputs of BUFx16f leaf
buffers behind long branches. The tree builder does not read the SDC's clock
transition limit, and our transition check had counted only register and gate
clock pins as clock pins, so the nets between tree buffers were judged at the
160 ps data limit. Both are fixed: the check finds clock nets by the clocks
that reach their pins, and the tree takes BUFx8 leaf buffers, a buffer every
40 um along its branches and buffers on clock wires over 40 um.

.. list-table::
   :header-rows: 1

   * - tree (same placement, SS, placement parasitics)
     - clock pins over 80 ps
     - worst (ps)
   * - BUFx16f leaves, stock branch buffering
     - 173
     - 211
   * - buffer every 40 um
     - 177
     - 182
   * - buffer every 25 um
     - 101
     - 185
   * - BUFx8 leaves, buffer every 40 um
     - 15
     - 207 (CH0's branch)
   * - the same, clock wires over 40 um buffered
     - 0
     - under 80

Each macro's buffer now takes the tree net with lateness charged double and
0.5 ps a micrometre, about the delay of an M5 branch. With the old 1.5 ps a
micrometre, CH0 sat 167 ps behind its target on a nearby leaf net and its
inputs took hold buffers; it now hangs 14 ps ahead of its target on a branch
146 um long.

Through global routing
----------------------

The committed flow (c9be01e), one stage after another in
``/var/cache/cdec-build``:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - TNS SS (ps)
     - hold SS / FF (ps)
     - hold buffers
     - slew violations (data)
   * - placement
     - +29.6
     - 0
     - not timed
     -
     - 83
   * - tree, before repair
     - -459.4
     -
     - -433.4 SS
     -
     -
   * - repair at SS
     - +2.3
     - 0
     - +6.97 SS
     - 1,374
     - 8
   * - repair at FF
     -
     -
     - +8.9 FF
     - 2,697
     - 0 at FF
   * - global route, after incremental repair
     - +7.0
     - 0
     - +8.7 SS
     -
     - 8

Global routing removed its overflow in 12 extra rounds (3 min 21 s), with
26.1% of the tracks and 1,286,804 um of wire; the stage took 14 minutes with
its antenna check (0 violations) and incremental repair.

Still open at this point: eight data pins on one net of unit 1's extrinsic
stage (an INVx1 driving seven loads, 185.8 ps against 160) stay over the
slew limit after repair, and the tree was judged with placement parasitics
only.
