Tree wires held while the rest is routed: the sixth layout
==========================================================

The tree stage (``2026-12-22-tree-first.rst``) routes the clock nets above
the leaf buffers first and alone, with M2 to M4 closed outside 0.45 um of
their pins. The routing of every other net round those wires stalled at 555
violations, 551 of them at the tree nets' own pin landings. This run finds
where those come from, holds the tree wires as fixed shapes while the rest is
routed, and takes the result through the ECO and sign-off: the sixth
layout. It fails sign-off's routing and drc checks, every violation between a
tree net and another net, so the flow goes back to routing every net together
and the held routing stays as a probe (``make route_held``,
``flow/route_held.tcl``). It was built in the clone of the tree-first run
(``/var/cache/s11``, a fresh clone of commit 0bd08c8 built into an empty
build folder on 2026-12-22, pulled forward to commit face7e6), whose stages
up to global route were reused by their content stamps: the synthesis,
placement, tree and global route of the fifth layout's flow.

The tree wires read back
------------------------

The tree stage's database was read by a probe that marks every signal net
without wires special (their guides off, as in the tree stage) but for one
two-pin net that keeps its guides, so that the router has nothing to route
and reads the 398 tree nets, which have no guides, as plain routed nets (a
script outside the repository, from 22:25 on 2026-12-22, committed after it
ran as ``flow/route_reread_probe.tcl``, ``make route-reread-probe``, with
only its messages and report path changed). Its first round ended after
7 min 6 s at 33.6 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 549.
   Viol/Layer          M1     M2
   Metal Spacing      257    292

So the markers come from reading the tree wires back, with no other net
present, and not from the routing of the rest. On one of them, at the
``GCLK`` pin of ``g_unit[0].u_siso/u_buffer/g_entry[30].u_gate/u_icg`` and the
``A`` pin of its entry buffer (the stalled run's report marks M2 spacing to VSS
over (28.939, 140.409) to (29.111, 140.436) um), the wire that the tree stage
left (read with a probe of the database's wire shapes) has its M2 from
y = 140.436 to 140.454 um and its two VIA12 with their M1 from 140.434 um
up, over the VSS rails on M1 and M2 whose top is at 140.409 um: gaps of
27 and 25 nm, where the technology LEF gives M1 and M2 a spacing of 18 nm.
What rule the router applies there when it reads the wire back was not
found; the tree stage ended with no violation on the same wires.

Holding the tree wires
----------------------

The routing stage was changed (commits 469cee8 and 3319350, in
``flow/route.tcl``; after this run the same script became
``flow/route_held.tcl``, writing ``10_route_held.odb``) to read the tree
stage's database and hold each tree net for the run as the supply nets are held: marked special, with a copy of
its wire as special boxes (wires and technology vias), which the router reads
as fixed shapes that every other net keeps clear of. After the run the copies
go, the marks come off, and each net's wires and vias are counted against the
count before.

The first run of it (``make signoff`` from 22:38) redid the tree stage
(1,315.5 s, 38.8 GB; 793, 38, 9, 2, 2 and 0 violations by round, as before)
and routed the rest to 0 violations in 51 min 17 s, but the router stopped on
a segmentation fault as it wrote the database (``dbITerm::setAccessPoint`` in
``io::Writer::updateDbAccessPoints``), and no database was written. The same
stop came in 4 minutes with nothing else to route (the probe above with the
tree nets held). In those short runs:

- with the access points that the tree stage stored on 4,116 pins cleared
  first, the writer ended; but it had taken the wires off all 398 held nets
  (``clk``: none of its 13 wires and vias left);
- with those access points cleared and each held net's wire detached from the
  net for the run and attached again after it, the writer ended and every
  held net had its wires and vias as before.

The stage does both (commit 3319350), and ``make signoff`` ran again from
00:12 on 2026-12-23.

Detailed routing
----------------

The routing stage (12 threads) took 3,325.8 s at up to 48.9 GB resident
(time), with swap: pin access 3 min 34 s; rounds 0 to 3 in 14 min 28 s,
17 min 10 s, 11 min 24 s and 5 min 59 s; 51,797, 9,732, 7,752, 388, 26, 2,
2 and 0 violations in rounds 0 to 7 (the fifth layout: 52,354, 9,649, 7,581,
425, 32, 2, 2 and 0). The rest has 1,082,844 um of wire and 1,743,162 vias,
the tree 11,121 um and 10,568. The 398 tree nets were released with their
wires as the tree stage left them.

``scripts/check_clock_layers.tcl`` on ``10_route.odb``: 71.5 um of non-leaf
clock wire off M5 and M6 in 89 nets, the tree stage's figure, against
147.6 um in 154 nets on the fifth layout.

ECO
---

At SS: 22 slew violations on the extraction; 3 drivers swapped to faster
flavours, then 2 of them again; no register clock pin driven over 64 ps; the
setup round found 4 paths under 10 ps (worst +2.3 ps) and swapped 28 of
their 54 data cells; no cell added, no net changed. After it, 0 slew and
0 capacitance violations.

At FF: no slew or capacitance violation; setup +266.2 ps and hold +0.61 ps
on the extraction (hold is reported only, since the ECO changes no wire); no
cell added, no net changed.

Sign-off
--------

``make signoff`` went on to the full ``signoff run signoff/cdec.toml
--record`` on the final database from 01:18 on 2026-12-23 (4,385 s), with
``make own-checks`` beside it: SIGNOFF FAIL with 24 checks passed.

- routing: FAIL, 281 violations, each between a tree net and another net:
  corner spacing on M2 to M5, end-of-line keep-out on M2, M4 and M5,
  end-of-line spacing on M4 and M5, and metal spacing on M4 and M5.
- drc: FAIL, 35 markers, each within 60 nm of a tree net's shape: M2.S.6 2,
  M3.S.6 7, M4.S.2 24, M5.S.2 2.
- rtl: open on the same 2 registers as on the fifth layout (its pending row
  is a tool: row).
- setup +20.3 ps at SS in ``func``; hold +18.1 ps at SS and +0.61 ps at FF;
  static IR drop 1.10% on each rail; the other checks passed.
- Neither the routing check nor drc lists a violation at the 549 places
  where the router marked the tree wires when it read them back.

The own checks beside it failed on clock layers only: 71.5 um of non-leaf
clock wire off M5 and M6 in 89 nets.

So the router keeps other nets at the plain spacing from the held copies,
but not at the corner-spacing and end-of-line distances that the routing
check and the deck apply between two nets' wires; the layout is not taken,
and ``runs/signoff.csv`` keeps the fifth layout's figures. The run's reports
stayed on the build machine, which has since been replaced; the figures above
are those that the README, the runs table and the pending list took from
them when the run ended.
