ECO on the routed database
==========================

The first sign-off run found the routed database short of hold at both
corners, with 16 data pins over the 160 ps slew limit at SS, and our own check
found 10 clock pins over 80 ps. Those are mended by a scripted stage on the
routed database (``flow/eco.tcl`` once at each corner, then
``flow/eco_route.tcl``), between detailed routing and fill (``make eco``).
Runs of 2026-12-20 from 15:07 on the routed database of commit 9cb27d6's
flow; the stage as committed is that of commit d82ef24.

Extraction
----------

The first session of the stage read the routed wires through OpenROAD's
extraction and timed them, to compare with sign-off's figures. It saw setup +2.6 ps
and hold +10.3 ps at SS, where sign-off had +47.8 and -13.9 ps, for three
reasons:

- An extraction reaches the timer only through a SPEF. Called after
  ``estimate_parasitics -placement``, ``extract_parasitics`` left the
  placement estimate in force, and ``repair_design`` then stopped on
  ``EST-0104 inconsistent parasitics state``.
- The technology LEF gives the cuts no resistance. The platform's RC script
  has the via values (17.2 ohm on V1 to V3 down to 6.3 ohm on V8 and V9),
  and the stage now sets them on the cut layers before it extracts.
- The port budgets count from the register whose clock arrival is nearest the
  mean, which the SDC picks as it is read. Read before the wires, it picked a
  register about 78 ps later than the one sign-off uses, which hid the input
  hold misses. The stage reads the SPEF, then the SDC, then the SPEF again.

With all three, the stage's own figures equal sign-off's on the routed
database: setup +47.79 ps, hold -13.92 ps at SS and 16 slew violations. At
FF, after the SS session, hold reads -10.27 ps.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - session
     - change
   * - SS, tree
     - the ten macro clock nets at 88.5 to 89.8 ps: BUFx8 to BUFx10
   * - SS, slew
     - ``repair_design``: 39 buffers on 32 nets, 2 cells resized
   * - SS, slew
     - drivers still over 152 ps on the extraction: an INVx1 that drives
       seven loads over 19 um in unit 1's extrinsic stage to INVx2, a NOR3x1
       in unit 0's forward recursion to NOR3x2; four AO32x2 and AO21x2
       drivers have no stronger size
   * - SS, hold
     - 8 endpoints, 7 hold buffers
   * - FF, hold
     - 56 endpoints, 54 hold buffers, most at the banks' inputs

``repair_design`` judges slew on its own wire estimate, so it did not see the
INVx1's net at all. Only new and resized cells move in the legalization.
Every net whose pins were added, moved or resized loses its wires (115 nets
at SS, 107 at FF), and incremental global routing gives them guides.

Detailed routing of the changed nets
------------------------------------

Read from the database in a session of its own, the router takes every net
that has a guide as a net to route. With the guides of all 155,945 nets it
had made 2,097,762 violations at 30% of its first round (18 min, 46.6 GB) and
was stopped. With the guides cleared on every net that still had its wires
(1,833 guides left on 636 nets) it reached the same point with 2,097,795
violations, so the guides were not the cause.

The cause is the extraction in the repair sessions. OpenRCX re-encodes the
wires of the database that it extracts, and the repair sessions saved that
database. A session that read ``10_route.odb``, counted the codes of each
net's wire (``dbWire::count``), extracted and counted again showed it:

.. list-table::
   :header-rows: 1

   * - wire codes
     - before extraction
     - after extraction
   * - net ``_00000_``
     - 46
     - 8
   * - net ``_00006_``
     - 117
     - 21
   * - all nets
     - 7,461,482
     - 1,383,175

The stage now extracts each database in a session of its own
(``scripts/extract_parasitics.tcl``, which writes only the SPEF), and the
repair sessions read the SPEF. Run so, both sessions made the same changes
and figures as before (above), and the repaired database keeps its wires
(7,455,595 wire codes, the difference being the 222 nets without wires).
The stage also keeps clearing the guides of every net that has wires, so
that the router takes only the changed nets.

Routing after the fix
---------------------

The stage then ran from 19:03 with the repaired database of the separate
extraction (1,945 guides on the changed nets). Pin access took 12 minutes.
The first round ended after 37 minutes with 1,203 violations, against 2.1
million before, at 45.8 GB:

::

   [INFO DRT-0199]   Number of violations = 1203.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     15      0     74      0      6      0      3      0
   EOL                  0      3      0      8      0     15      0      7      0      4      0      0
   Metal Spacing      133    312      0     11      0     10      0      7      0     14      0      0
   Recheck              0      8      0     12      0     23      0     12      0      0      0      0
   Short                0     57      3     69      2     77      9    121      0     25      0      1
   eolKeepOut           0     36      0     30      0     54      0     27      0     15      0      0
   [INFO DRT-0267] cpu time = 03:27:44, elapsed time = 00:36:54, memory = 44463.77 (MB), peak = 45815.17 (MB)

Each later round walks the whole die again (10% in 4 minutes), so the
rounds that clear these violations take about 40 minutes each. The run was
stopped in its second round to land the work, and the stage's output was not
used.

Not run
-------

No routed ECO database exists yet, so fill still reads the routed database,
and the sign-off figures of ``2026-12-20-full-signoff.rst`` are those of the
database before the ECO. The route needs the machine's memory alone for two
hours or more.

After the repair sessions, with the changed nets timed without wires:

.. list-table::
   :header-rows: 1

   * - figure
     - routed database
     - after the SS session
     - after the FF session
   * - setup WNS at SS (ps)
     - +47.79
     - +46.98
     - not timed
   * - hold at SS (ps)
     - -13.92
     - +5.96
     - not timed
   * - hold at FF (ps)
     - -12.47 (sign-off)
     - -10.27
     - +5.03
   * - slew violations at SS
     - 16
     - 4 (stale wires of split nets)
     - not timed
   * - cells added
     -
     - 46
     - 54

The four slew violations left after the SS session are on AO32x2 and AO21x2
drivers (no stronger size) of nets that ``repair_design`` split with a
buffer; the timer still holds their old, longer wire, so they can only be
judged after routing.
