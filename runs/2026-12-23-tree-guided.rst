Tree wires read back with guides over their own wires (a probe)
===============================================================

The sixth layout (``2026-12-23-tree-held.rst``) held the tree stage's wires
as fixed special shapes while the rest was routed; sign-off's routing and drc
checks then failed between tree nets and other nets in rules that the router
does not apply against special shapes. Read back as plain nets without guides
(``2026-12-22-tree-first.rst``), the same wires left the router with markers
at their pin landings that it could not take up, since a net without guides
is not routed again. This run tries the step between: the tree nets are read
back as plain routed nets that keep guides over the gcells and layers of their
own wires and over M2 to M4 in the gcells round their pins
(``flow/route_guided.tcl``), so that the router checks them in full and may
take up a landing within those guides. It is judged first as a probe with
nothing else to route (``make route-guided-probe``, every other signal net
marked special without its guides, as in the tree stage), before a full
routing of every net.

Build
-----

A fresh clone of commit 6d52cfd into an empty build folder under
``/var/cache`` on a machine new to the project (15 cores of a 2.0 GHz Xeon,
47 GB, no swap until the routing stage added its file), from 02:42 on
2026-12-23: ``make global_route CDEC_THREADS=8`` (a first start of ``make
signoff`` a minute earlier was stopped in synthesis, to end at global route
instead). ``.ci/run`` on the same commit ran beside it from synthesis to
placement and passed (1,662.5 s). Stage times (``/usr/bin/time``):

.. code-block:: text

   synth               604.30 s      0.68 GB   (.ci/run's synthesis beside it)
   modules, scan        49.44 s
   floorplan, pdn       36.63 s
   global_place        193.08 s      1.10 GB
   place               338.93 s      3.09 GB
   cts                 222.83 s      2.45 GB
   stitch               36.70 s      0.96 GB
   repair_slow         295.18 s      2.15 GB
   repair_fast         181.45 s      2.10 GB
   global_route_slow 2,774.57 s      3.75 GB
   global_route_fast   351.12 s      3.06 GB

Global route at SS took about twice as long as on the machine of
``2026-12-22-tree-first.rst`` (1,415.1 s) and synthesis two and a half times
(243.5 s). The figures are the fifth layout's: setup +0.60 ps and hold
+25.30 ps at SS on the estimate, 1,165 hold buffers at FF, 226.9 um of tree
guides in 21 nets moved from M2 to M4 to M5 and M6, 5,594 M5 and M6 guides
of 394 tree nets widened.

rtl check again
---------------

``signoff run --only rtl`` (signoff 1.6d) on this build's stitched database
(``7_stitch.odb``), through a copy of the configuration that names it
(651 s): FAIL, 5 of 6 items passed; 2 of 19,545 registers differ, the same two
``update_insert`` registers
(``g_unit[0].u_siso.u_check.g_lane[0].u_lane.update_insert`` and unit 1's).
The pending row stays a tool row, with ``make check-update-insert`` standing
in.

Tree stage
----------

``make route_tree CDEC_ROUTE_THREADS=12`` from 04:07 (4,259.6 s, 38.9 GB
resident; 1,250.6 s on the earlier machine): 398 tree nets, 2,002 pin
windows, 3,617 blockages on each of M2 to M4, M7 closed; 793, 38, 9, 2, 2 and
0 violations by round, as before. ``scripts/check_clock_layers.tcl`` on its
database: 71.5 um off M5 and M6 in 89 nets, as before.

Probe: the tree wires with guides
---------------------------------

``make route-guided-probe CDEC_ROUTE_THREADS=12 CDEC_GUIDED_ITER=6`` from
05:18 (commit 1c457cb's ``flow/route_guided.tcl``): the 398 tree nets read
back with 30,151 guides over the gcells and layers of their wires and over
M2 to M5 in the gcells round each pin (its box widened by 0.45 um and taken
to whole gcells); no tree
net had kept its global guides; the stored access points cleared on 4,116
pins; the other 165,360 signal nets marked special without guides. The
router read all 30,151 guides (``DRT-0157``) and warned of none. Its rounds:

.. code-block:: text

   round 0  25 min 53 s, 34.5 GB peak   Number of violations = 549.
   round 1  24 min 51 s, 36.0 GB peak   Number of violations = 549.
   Viol/Layer          M1     M2
   Metal Spacing      257    292
   Total wire length = 11121 um.  M2 94, M3 215, M4 219, M5 5096, M6 5495

The same 549 markers as the re-read probe of ``2026-12-23-tree-held.rst``,
and after each round the same wire, to the micrometre on every layer: with
guides too, the router kept the tree nets' wires as they were read and took
none of them up at its markers. The run was stopped in round 2 as not
converging, and no database was written.

So guides over their own wires do not let the router repair the tree stage's
landings either. With the earlier two attempts (read back without guides, and
held as fixed shapes), the tree stage's wires have now been handed to the
routing of the rest in three ways, and none gives a layout that both the
router and sign-off accept. The flow keeps routing every net together from
the global route (the fifth layout, 147.6 um off M5 and M6); the probe stays
outside the stage chain.

Not run
-------

No detailed routing of the other nets, ECO, fill or sign-off ran from this
build: at this machine's speed (the tree stage took 3.4 times as long as on
the earlier machine) the routing of every net and a sign-off after it would
not have ended within the session.
