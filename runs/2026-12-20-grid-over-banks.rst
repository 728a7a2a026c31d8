Power grid over the bank cluster
================================

Sign-off's ``ir`` on the first routed database read 3.14% on VDD and 3.02%
on VSS, both at bank 2 (50.4, 44.2), with the bump pads as sources, the
workload's 125.4 mW and the macros at their stated power, against 2% per
rail. The macro report showed one or two vias on each M4 supply stripe of
banks 0 and 2: the core grid's M5 straps, 0.12 um wide every 5.4 um, cross a
bank (8.36 um wide, 28 um tall, stripes running across) once or twice. Runs of
2026-12-20 between 21:05 and 21:45 on copies of the placed database of the
previous flow, with ``make ir-placed`` (OpenROAD's solver, the same pad
sources, each cell's share of sign-off's workload power table scaled to
125.4 mW, and the macros at their Liberty power plus the stated figure, as
sign-off adds them).

Changes
-------

- A macro grid over every macro, inside a 2.16 um halo: M5 0.12 um every
  2.16 um, M6 and M7 0.288 um every 2.7 um, with vias from M4 up to the core
  grid's M8. Every M4 stripe of a bank or stack now has 4 vias of its net
  (1 or 2 before), and of a channel memory 16 (6 or 7 before). The grid stage
  fails below 3 vias a stripe (``make pdn-check``); on the old grid it fails
  (``make pdn-check-fails``: banks 0 and 2 at 1 via).
- M8 and M9 straps of 1.7 um every 5.4 um per net, in place of 1.6 um every
  10.8 um. They carry no signals, and the layers allow 2 um of width with 1 um
  of wide-metal spacing.
- Bump map: the origin moves to (8, 12), so that every pad lies inside the die
  (the column at x 287.5 hung 4.3 um past the edge), and the stage fails unless
  a VDD and a VSS bump centre sit over the bank cluster and over each channel
  memory.

Result
------

.. list-table::
   :header-rows: 1

   * - grid and pads
     - VDD
     - VSS
     - worst place
   * - sign-off ``ir``, routed database of the old grid
     - 3.14%
     - 3.02%
     - bank 2 (50.4, 44.2)
   * - ``make ir-placed-reference``, old grid and pads
     - 3.04%
     - 2.92%
     - bank 2 (50.4, 44.2)
   * - macro grid alone
     - 2.06%
     - 1.84%
     - bank cluster
   * - macro grid and new bumps
     - 2.07%
     - 1.88%
     - bank cluster
   * - new grid (``make ir-placed``)
     - 0.97%
     - 0.93%
     - VDD bank 3 (71.1, 44.2), VSS bank 6 (103.1, 44.2)

On the placed database of the new synthesis and flow (commit 19f14f3, placed
at 23:15) the same estimate reads 0.98% on VDD at bank 3 and 0.94% on VSS at
bank 6. The table's instance names are the old netlist's, so 15,291 placed
cells of the new one get no power of their own, and the other cells' power is
scaled by 1.553 to the 125.4 mW. The maps of that run are
``runs/2026-12-20-ir-vdd-placed.png`` and ``runs/2026-12-20-ir-vss-placed.png``
(colour bar 0 to 3.5% in steps of 0.5%, pad points white, the worst place
crossed).

The estimate reads 0.10 points below sign-off on the old grid. The bumps alone
changed almost nothing; the wider and denser M8 and M9 straps took the drop
from about 2% to under 1%. These are estimates before routing. Sign-off's
``ir`` on a routed database with the new grid has not run yet.

Over the banks the supply straps now take 18% of the M5 tracks (7.2% before),
23% of M6 (13.7%) and 27% of M7 (14.4%); M8 and M9 are 63% covered. No DRC has
run on the new grid yet.

Notes from the runs:

- With Liberty loaded, the solver ignored the layer resistances set by
  ``set_layer_rc`` (a 136% drop), so ``flow/ir_placed.tcl`` reads no Liberty
  and sets ohms per square and per cut from the platform's RC script, with
  8.4e-3 and 8.9e-3 ohm per square on M8 and M9.
- At the tool's default activity a third of the cell power fell in the input
  buffer, so each cell's share comes from sign-off's power table instead.
