ECO by threshold flavour
========================

The second routed database (``runs/2026-12-20-second-layout.rst``) had 30
data pins over the 160 ps limit at SS on the extracted wires. The ECO stage's
slow session cleared them with two upsizes of each kind and 14 buffers (47
changed nets), which then needed the ECO's detailed route. Runs of 2026-12-21
in ``/var/cache/cdec-build``, the route from 03:24 (commit fe9c8e9), the
flavour ECO from 04:27 (commit 41c7905).

Routed ECO
----------

``make eco`` routed the 47 changed nets with the guides of every routed net
cleared (157,165 nets; 529 nets without wires kept theirs), on 12 threads:

.. list-table::
   :header-rows: 1

   * - step
     - elapsed
     - memory
     - violations
   * - pin access (88,369 groups)
     - 6 min 15 s
     - 1.8 GB
     -
   * - round 0
     - 21 min 25 s
     - 47.8 GB peak, 6 GB of swap
     - 1,001 (390 metal spacing on M2, 163 on M1)
   * - round 1
     - 25 min 15 s
     - 46.8 GB
     - 583 (388 on M2, 163 on M1)
   * - round 2
     - stopped at 40%
     - 46.3 GB
     - ``[ERROR DRT-1231] Pin g_unit[0].u_siso/u_buffer/g_entry[16].value[26]$_DFF_P_/D does not have access point``

The router walks the whole die in every round, at the memory of a full route,
whatever the number of changed nets, and its violations sit on M1 and M2 at
cell pins. The pin without access point belongs to a net that the ECO had not
touched. The run took 1 h 20 min and left no database.

Flavour swap
------------

A cell's L, R and SL flavours in the kit's LEFs differ only in their implant
layers (compared for INVx1, and the same holds for every cell of the three
libraries but for the implant names), so a swap keeps every pin shape and
every wire. The slow session now gives the driver of each pin over the limit
less 8 ps (clock pins: 80 less 4 ps) the next faster flavour of the same cell,
one step a round, and moves and routes nothing (``flow/eco.tcl``, with
``eco_reroute 0`` in ``flow/eco_settings.tcl``; with 1 it resizes, buffers and
routes as before). Every net keeps its signature, which the session checks,
and the routing stage then writes the database unchanged.

.. list-table::
   :header-rows: 1

   * - figure (our extraction, ``logs/eco_slow.log``, ``logs/eco_fast.log``)
     - routed database
     - after the swaps
   * - slew pins over 160 ps at SS
     - 30 (worst 204.0 ps)
     - 3 (worst 179.8 ps)
   * - swaps
     -
     - NAND2x1 R to SL (two rounds), NAND2x1 R to L, two INVx1 R to L
   * - setup WNS at SS
     - +14.04 ps
     - +14.04 ps
   * - hold at SS
     - +17.75 ps
     - +17.75 ps
   * - hold at FF
     - +5.12 ps
     - +5.12 ps
   * - stage time
     - 1 h 20 min and no database (routed ECO)
     - eco_slow 302 s, extraction 100 s, eco_fast 278 s, routing stage
       5 s

The three pins left are on two point-to-point nets of 56 and 60 um from an
AO32x1 (already SL, the fastest flavour) to a BUFx2 (``_09097_`` to
``_09098_``, 174.6 ps at the driver and 179.8 ps at the load; ``_09360_`` to
``_09361_``, 162.7 ps at the load). A larger drive changes the footprint and
needs the router. The same nets read 111.7 to 121.7 ps at the end of the
global-route stage with 9.2 to 10.3 fF of wire, against 12.7 to 14.8 fF
extracted; the stage's slew repair, which runs before its setup repair, had a
limit of 112 ps (30% margin). The global-route stage now repairs slew again
after setup repair; that takes effect in the next layout.

Fill, the netlists and the GDS now read ``10_eco.odb`` (``make final``, 40 s,
then the GDS).
