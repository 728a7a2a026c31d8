Tree nets routed first in detail
================================

The clock nets routed alone (``2026-12-22-clock-pin-straps.rst``) showed that
the detailed router leaves its M5 and M6 guides for M4 to reach a tree pin
under a strap pair with fewer vias. This run routes the tree nets above the
leaf buffers in detail first and alone, with M2 to M4 closed except within
0.45 um of their pins (``flow/route_tree.tcl``), and then routes every other
net round their wires. It was built from a fresh clone of commit 0bd08c8 into
an empty build folder under ``/var/cache`` on 2026-12-22 from 16:44, on a new
machine (15 cores, 47 GB, no swap until ``make route_tree`` added its 32 GB
file). The tree stage was written in that clone and committed as 2b04dd2
right after it ran, unchanged. Nothing was done by hand.

Stages up to global route
-------------------------

``make global_route CDEC_THREADS=8``: synthesis 243.5 s, detailed placement
206.2 s, global route at SS 1,415.1 s (setup +0.60 ps and hold +25.30 ps on
the estimate, as on the fourth and fifth layouts), at FF 170.5 s (1,165 hold
buffers; clock nets routed again on their own with 164,195 signal nets kept;
226.9 um of tree guides in 21 nets moved from M2 to M4 to M5 and M6; 5,594 M5
and M6 guides of 394 tree nets widened), the fifth layout's figures.

Tree stage
----------

``make route_tree CDEC_ROUTE_THREADS=12`` (commit 2b04dd2; 1,250.6 s, 38.4 GB
resident): 398 tree nets, 2,002 pin windows, 3,617 blockages on each of M2
to M4 and M7 closed over the die; the other 165,360 signal nets marked
special for the run with their 1,554,206 guides kept aside and put back in
their order after it. The router's violations by round: 793, 38, 9, 2, 2 and
0. The 398 nets have 11,121 um of wire and 10,568 vias.

``make check-clock-layers`` on its database (``CHECK_DB`` set to
``10_route_tree.odb``): FAIL, 71.5 um off M5 and M6 in 89 nets, beyond
458.2 um of landing jogs within 0.5 um of a pin; the longest 3.2 um
(``clknet_leaf_0_g_unit[1].u_siso/unit_clk``). By layer: M2 94.9 um, M3
215.7 um, M4 219.1 um (landing jogs included), M5 5,096.7 um, M6 5,495.1 um,
none on M7. The fifth layout's final database had 147.6 um in 154 nets, the
clock nets routed alone with the global route's guides 209.8 um in 151.

``make clock-layers-trace TRACE_DB=build/cdec/10_route_tree.odb`` (the
script as committed with this record) lists the 108 counted segments (71.7 um;
the check's 71.5 um also spares jogs at the two clock ports). 57 of them
(47.6 um) reach the windows of two or more pins of their own net: short links
on M2 to M4 between pins of the net that lie less than about 2 um apart, a
driver and a load or two loads, the longest 2.1 um on M2. The other 51
(24.1 um) reach one pin's window of their net at most and run on into a
window of another tree net's pin. 96 of the 108 touch another tree net's
window; counted on the list, 61 of those 96 (43.8 um) are on the unit
buffers' entry clocks or touch their clock gates (``g_entry[..].u_gate``),
where the windows of the gates' CLK and GCLK pins and of the entry buffers
overlap. A blockage closes a layer to every net, so a window is open to
every tree net that passes, and the check counts a link between two close
pins of a net as wire off M5 and M6.

Detailed routing of the rest
----------------------------

``make signoff CDEC_THREADS=8 CDEC_ROUTE_THREADS=12`` from 18:08 ran the
routing stage on the tree stage's database, the tree nets without guides so
that the router keeps their wires. Pin access took 3 min 56 s; rounds 0 to 7
took 22 min 20 s, 33 min 37 s, 21 min 52 s, 9 min 12 s, 4 min 43 s,
4 min 24 s, 4 min 15 s and 4 min 9 s, at up to 47.8 GB (with 18 GB in swap),
and left 54,144, 7,150, 5,052, 895, 613, 561, 556 and 555 violations. After
round 7: 555, of which metal spacing 257 on M1 and 294 on M2, end of line 1
on M2 and end-of-line keep-out 3 on M2. The fifth layout's routing was at 425
after round 3 and at 0 after round 7. The run was stopped in round 8 at
19:58; it wrote no database and no violation report.

Where the routing of the rest stalls
------------------------------------

The same routing was run again on the tree stage's database from 20:09 with a
violation report after each round (a probe script outside the repository
that calls ``detailed_route`` as ``flow/route.tcl`` does, with
``-drc_report_iter_step 1 -droute_end_iter 6``; ``.ci/run`` ran beside it for
18 minutes). It ended after round 6 at 21:57 (1 h 48 min, 49.0 GB resident)
with the stopped run's counts: 54,144, 7,150, 5,052, 895, 613, 561 and 556.
``python3 scripts/route_drc_split.py`` on the report after round 1, with the
tree net names that ``make clock-layers-trace`` writes:

.. code-block:: text

   route_drc_split: 7150 violations in pass2_drc.rpt-1.rpt
      6505  no tree net
       289  tree net against supply        M2   Metal Spacing
       114  tree net against tree net      M1   Metal Spacing
       113  tree net against supply        M1   Metal Spacing
        30  tree net against cell          M1   Metal Spacing
        19  tree net against signal net    M2   Metal Spacing
        17  tree net against signal net    M3   Metal Spacing
        17  tree net against signal net    M2   Short
        15  tree net against signal net    M3   Short
         9  tree net against signal net    M4   Metal Spacing
         9  tree net against signal net    M4   Short
         6  tree net against signal net    M5   Short
         3  tree net against cell          M2   Metal Spacing
         3  tree net against signal net    M4   Lef58EolKeepOut
         1  tree net against signal net    M4   Lef58SpacingEndOfLine

645 violations touch a tree net, most of them at the tree nets' pins:
402 against the M1 and M2 supply rails, 33 against the cells' own shapes and
114 on M1 between tree net shapes. For example ``u_regs/statistics_clk`` leaves
the GCLK pin of ``u_regs/u_statistics_gate/u_icg`` (ICGx4) through a VIA12
and a VIA23 at the pin's lower end, whose boxes begin 25 and 22 nm above the
top of the VDD rail (y = 39.699 um) on the tree stage's database, and the
report marks
M2 spacing to VDD there and M1 spacing to the gate's own shapes. The tree
stage ended with no violation on the same wires, so the routing of the rest
judges them differently from the run that laid them; why was not found in
this session.

On the report at the end, the same script:

.. code-block:: text

   route_drc_split: 556 violations in pass2_drc.rpt
       289  tree net against supply        M2   Metal Spacing
       114  tree net against tree net      M1   Metal Spacing
       113  tree net against supply        M1   Metal Spacing
        30  tree net against cell          M1   Metal Spacing
         5  no tree net
         3  tree net against cell          M2   Metal Spacing
         2  tree net against signal net    M2   Metal Spacing

551 of the 556 are the round-1 violations at the tree nets' pins, in the same
numbers: the router cannot clear them, since it holds a net without guides
as it is. ``scripts/check_clock_layers.tcl``, run as ``make
check-clock-layers`` runs it, on this run's database reads the tree
stage's figures to the tenth (71.5 um in 89 nets, the same by layer), so the
tree wires were kept. The cure lies in the tree stage (pin landings that the
routing of the rest accepts, for example with every other net present rather
than marked special) or in letting the routing of the rest take up a tree net
that has such a violation; neither was tried in this session.

Outcome
-------

The tree stage is kept as a probe outside the stage chain (``make
route_tree``, commit 24cff83), and the routing stage reads the global route
again, so ``make signoff`` builds the fifth layout's flow. No layout or
sign-off ran in this session. The clock layers row keeps the fifth layout's
147.6 um; the tree stage's 71.5 um is a figure of a database that was not
routed to the end.
