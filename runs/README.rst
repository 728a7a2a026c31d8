Runs
====

One row a run that decided something. Timing is at SS with the grade derates,
40 ps setup uncertainty and estimated parasitics, in mode ``func``: with ideal
clocks at placement, with the built tree after it. Hold is the worst slack at
SS and FF after repair. Area is the standard-cell area without macros, taps
and fill. Runs of 2026-12-20 from 04:00 on were made in
``/var/cache/cdec-build``, one after another, each restarting at the stage
that changed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - first synthesis, four units (``build/flow/real``)
     - 5b7d521~1
     - synthesis
     - 245,422
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 30,700
   * - first placement, two units, synthesis buffers kept (``build/lead/run1``, first pass)
     - 1e19b97, flow ca2fc99
     - detailed placement
     - 146,126 placed
     - -8.5
     - -13.0
     - not timed
     - not routed
     - not routed
     - 19,894
   * - first placement, two units (``build/lead/run1``)
     - 1e19b97, flow 45b40c8
     - detailed placement
     - 148,271 placed
     - +17.8
     - 0
     - not timed
     - not routed
     - not routed
     - 19,777

   * - CH0 upright, input buffer free (placement of 04:13)
     - RTL e76f43c, flow 9909e12 less the region
     - detailed placement
     - 148,271 placed
     - -316.5
     - -203,418
     - not timed
     - not routed
     - not routed
     - 19,777
   * - input buffer region above CH1 (placement of 04:22)
     - RTL e76f43c, flow 9909e12
     - detailed placement
     - 148,271 placed
     - +42.6
     - 0
     - not timed
     - not routed
     - not routed
     - 19,777
   * - first clock tree, chains before the tree, density 0.65
     - RTL e073541, flow dbdd290
     - global route, stopped with overflow after 20 min
     - not counted
     - +1.2 after repair
     - 0
     - +5.5 SS, +8.9 FF; 6,408 and 15,421 hold buffers
     - not cleared
     - not routed
     - not measured
   * - chains after the tree by leaf, gates upsized (same placement)
     - RTL e073541, flow 1373fd5
     - timing repair at FF
     - 169,481 with taps
     - +8.1 after repair
     - 0
     - +5.4 SS, +8.6 FF; 2,273 and 9,246 hold buffers
     - not routed
     - not routed
     - not measured
   * - density 0.60, input buffer above CH1
     - RTL a9a9b63, flow 1373fd5 with the reserves of 72801ce
     - global route, stopped with overflow after 11 extra iterations
     - 150,079 placed
     - placed +8.4; +10.4 after repair
     - 0
     - +7.9 SS, +6.6 FF; 1,105 and 3,613 hold buffers
     - not cleared; at the notch corner
     - not routed
     - not measured
   * - input buffer region at the notch corner beside the banks
     - RTL a9a9b63, flow b926831
     - global route, still removing overflow after 14 extra iterations
     - 146,900 placed, 153,510 after repair
     - placed -66.1; -145.9 after hold repair
     - placed -127.7; -302.4
     - +7.1 SS, +8.5 FF; 719 and 3,465 hold buffers
     - not cleared; input buffer and unit 1
     - not routed
     - 20,412
   * - routability-driven placement, input buffer region 80 um (``/var/cache/cdec-rd``)
     - RTL a9a9b63, flow b926831 with those two settings and the macro buffer names of 8f0745b
     - global route, removing overflow (48 rounds at 07:47)
     - not counted
     - placed -21.5; +5.4 after repair
     - placed -40.2; 0
     - -0.08 SS, +8.0 FF; 1,283 and 3,807 hold buffers
     - not cleared; same corner
     - not routed
     - not measured
   * - free placement, tree for 80 ps, through global route
     - RTL a9a9b63, flow c9be01e
     - global route, no overflow after 12 extra rounds
     - 146,201 placed
     - placed +29.6; +2.3 after repair; +7.0 at global route
     - 0
     - +6.97 SS, +8.9 FF; 1,374 and 2,697 hold buffers
     - 0 (26.1% of the tracks)
     - not routed
     - not measured
   * - detailed route of the free placement, six threads, then fill and GDS
     - RTL a9a9b63, flow d048a39 (route), 9cb27d6 (fill)
     - final database and GDS; first sign-off run started
     - 154,632 (without fill)
     - +7.0 at global route; routed not yet timed by sign-off
     - 0 at global route
     - +8.7 SS at global route; five macros short at FF extracted, up to 12.5 ps
     - 0
     - 0 (48,594 after the first of six rounds)
     - 20,377
   * - full sign-off run on the routed database (``build/signoff/cdec``)
     - RTL a9a9b63, routing and fill of 9cb27d6, constraints and lists of 3e1a301
     - every sign-off check ended; SIGNOFF FAIL, 21 checks passed
     - 154,632 (without fill)
     - +47.8 SS, +285.5 FF (extracted)
     - 0
     - -13.9 SS (4 endpoints), -12.5 FF (249)
     - 0
     - 0 routing; drc passes on 138 of 690 windows
     - 20,377
   * - ECO with extraction in the repair sessions, two routing attempts
     - flow 3e1a301 less the guide clearing, then with it
     - detailed route of the changed nets, stopped at 30% of its first round
     - 154,732 (100 added)
     - not timed after routing
     - not timed
     - not timed
     - 0
     - 2,097,762 and 2,097,795 at 30%; the extraction had re-encoded the wires
     - not measured
   * - ECO on the routed database, extraction in sessions of its own
     - flow d82ef24
     - repaired at SS and FF; detailed route stopped in its second round
     - 154,732 (100 added)
     - +46.98 SS after the SS session (changed nets without wires)
     - 0
     - +5.96 SS, +5.03 FF (changed nets without wires)
     - 0
     - 1,203 after the first round (37 min, 45.8 GB)
     - not measured
   * - synthesis keeping the RTL's registers (``/var/cache/cdec-rtl-dev``)
     - 19f14f3
     - scan stitching; sign-off ``equiv,rtl``
     - 139,698 synthesized
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 25,326 (synthesis)
   * - detailed-route memory probes, one round on the first global-route database
     - flow 3e1a301
     - 10% of the first round
     - 154,632
     - not timed
     - not timed
     - not timed
     - 0
     - 17.6 GB and 17.0 GB at 10% (six and three threads)
     - not measured
   * - second layout from synthesis (``/var/cache/cdec-build``, from 23:04)
     - 19f14f3, global route d12c432, detailed route 06956dd
     - fill and GDS
     - 156,473
     - +18.0 at global route; +14.0 extracted (ECO slow session)
     - 0
     - +29.4 SS, +11.3 FF at global route; +17.8 SS extracted
     - 0
     - 0 routing (2 h 0 min, 12 threads, 47.7 GB)
     - 20,873
   * - second layout, routed ECO of 47 nets (from 03:24)
     - fe9c8e9
     - stopped in round 2 (DRT-1231)
     - 156,473 and 14 buffers
     - not timed
     - not timed
     - not timed
     - 0
     - 1,001 after round 0, 583 after round 1 (47.8 GB)
     - not written
   * - second layout, flavour ECO and full sign-off run (04:27 to 06:31)
     - 41c7905
     - fill, GDS, ``signoff run --record``
     - 156,473
     - +14.0 (sign-off, SS)
     - 0
     - +17.7 SS, +5.1 FF (sign-off)
     - 0
     - 0 routing; sign-off drc passes
     - 20,873
   * - second layout, ECO clock round and second full sign-off run (06:36 to 08:44)
     - 3a967a2
     - fill, GDS, ``signoff run --record``
     - 156,473
     - +13.8 (sign-off, SS)
     - 0
     - +17.7 SS, +5.1 FF (sign-off)
     - 0
     - 0 routing; sign-off drc passes
     - 20,873
   * - synthesis keeping three constant registers (own folder, 05:13)
     - 013d182
     - stitched placement
     - 139,937 at synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 25,345 at synthesis
   * - global route with 40% slew margin and widened tree guides (own folder from the second layout's tree, 05:40)
     - global_route.tcl of the commit after 013d182
     - global route, both corners
     - 4,298 slew buffers (2,132 before)
     - +18.3 at global route
     - 0
     - +23.2 SS, +11.0 FF at global route
     - 0
     - not routed
     - +1.5% in the slew repair
   * - clean build with ``make signoff`` from a fresh clone (``/var/cache``, from 12:23 on 2026-12-21)
     - 51f15b4 (sign-off target and ECO of 317c4d9)
     - detailed routing, third round, not finished
     - 159,696 after global route
     - -7.6 at global route
     - -13.2 at global route
     - +23.1 SS, +10.9 FF at global route
     - 0
     - 48,544 after round 0, 8,682 after round 1 (47.8 GB)
     - +1.5% in the slew repair
   * - router memory probes, one round each on three threads (own folder, 18:53 on 2026-12-21)
     - 955244e, heap reader of 61a34c8
     - first round of detailed routing, 10%
     - 150,242 nets (unrepaired global route)
     - not timed
     - not timed
     - not timed
     - 0
     - 18.5 GB at 10% (glibc), 17.6 GB (jemalloc); 12.7 of 14.6 GB in route workers' set-up
     - not measured
   * - release 1.0: clean ``make signoff`` from a fresh clone (``/var/cache``, 18:28 on 2026-12-21)
     - 955244e
     - final database and full sign-off (SIGNOFF FAIL, 24 passed; electrical and clocks fail only on stale pending rows; rtl open)
     - 161,939 placed
     - +27.6 (sign-off, SS)
     - 0
     - +18.7 SS, +6.1 FF (sign-off)
     - 0
     - 0 routing (1 h 47 min, 49.0 GB); sign-off drc passes
     - 21,342
   * - fourth layout: synthesis without re-encoded state machines, BUFx8 clock wire buffers, widened tree guides (fresh clone, ``/var/cache``, 23:54 on 2026-12-21)
     - 1c4f51c (synthesis and placement of 6849016, unchanged)
     - final database and full sign-off (SIGNOFF FAIL, 25 passed; clocks fail on 17 register clock pins behind detoured tree nets; rtl open)
     - 164,550 placed
     - +10.7 (sign-off, SS)
     - 0
     - +21.1 SS, +5.9 FF (sign-off)
     - 0
     - 0 routing (1 h 22 min, 48.9 GB); sign-off drc passes
     - 21,549
   * - fifth layout: clock nets routed on their own at global route (fresh clone, build folder copied from the fourth up to the repaired tree, 03:01 on 2026-12-22)
     - b84eb9f
     - final database and full sign-off (SIGNOFF OPEN, 26 passed; rtl open, a tool row)
     - 164,550 placed
     - +14.8 (sign-off, SS)
     - 0
     - +20.5 SS, +1.2 FF (sign-off)
     - 0
     - 0 routing (1 h 10 min, 48.8 GB); sign-off drc passes
     - 21,549
   * - tree nets routed first in detail, then the rest round them (fresh clone of 0bd08c8, ``/var/cache``, 16:44 on 2026-12-22)
     - 2b04dd2
     - detailed routing, stopped in round 8 (the tree stage's database only)
     - not counted
     - +0.60 (global route estimate, SS)
     - 0
     - +25.3 SS (estimate)
     - 0
     - 555 after round 7 (M1 and M2 spacing), stalled; tree stage 0
     - not measured
   * - sixth layout: the rest routed round the tree stage's wires held as fixed shapes (same clone, 22:38 on 2026-12-22)
     - 3319350
     - final database and full sign-off (SIGNOFF FAIL, 24 passed; routing and drc fail, rtl open)
     - 164,550 placed
     - +20.3 (sign-off, SS)
     - 0
     - +18.1 SS, +0.61 FF (sign-off)
     - 0
     - 0 in the router; sign-off routing 281 and drc 35 markers, all at tree nets: FAIL
     - 21,549
   * - tree wires read back with guides over their own wires, probe with nothing else to route (fresh clone of 6d52cfd, ``/var/cache``, 02:42 on 2026-12-23, a slower machine)
     - 1c457cb
     - two rounds of detailed routing on the tree stage's database, stopped in round 2
     - not counted
     - +0.60 (global route estimate, SS)
     - 0
     - +25.3 SS (estimate)
     - 0
     - 549 after rounds 0 and 1 (M1 and M2 spacing), no wire changed; tree stage 0
     - not measured
   * - seventh layout: the N = 1296 rate 2/3 table entry and the memories' FF term, from synthesis (fresh clone of 6f2435d, ``/var/cache``, 22:23 on 2026-12-23, a new machine)
     - RTL 6f2435d, flow 760f912
     - final database and full sign-off (SIGNOFF OPEN, 26 passed; rtl open)
     - 162,707
     - +29.4 (sign-off, SS)
     - 0
     - +19.0 SS, +3.1 FF (sign-off)
     - 0
     - 0 routing (1 h 20 min, 48.9 GB); sign-off drc passes
     - 21,416

Records:

- ``2026-12-20-synthesis-count.rst``: the count at four units and the choice
  of two.
- ``2026-12-20-first-placement.rst``: the first placement at two units.
- ``2026-12-20-upright-ch0.rst``: CH0 upright and the input buffer's region.
- ``2026-12-20-clock-tree-and-scan.rst``: the clock tree, scan stitching and
  hold.
- ``2026-12-20-global-route.rst``: global routing that does not clear its
  overflow.
- ``2026-12-20-rtl-freeze.rst``: the RTL freeze and the outline figures.
- ``2026-12-20-free-placement.rst``: placement without regions, which clears
  global routing, and the clock tree built for 80 ps.
- ``2026-12-20-detailed-route.rst``: detailed routing out of memory at 12
  threads, and its first rounds at six.
- ``2026-12-20-first-signoff.rst``: the routed database, the first sign-off
  run's items and the own checks on the final database.
- ``2026-12-20-full-signoff.rst``: the first sign-off run in which every
  check ended, after the constraint, crossing and bank-model changes.
- ``2026-12-20-eco.rst``: the ECO stage on the routed database, its
  extraction and its routing.
- ``2026-12-20-register-names.rst``: a synthesis that keeps the RTL's
  registers for sign-off's rtl check.
- ``2026-12-20-grid-over-banks.rst``: the power grid over every macro and the
  IR-drop estimate before routing.
- ``2026-12-20-route-memory.rst``: where the detailed router's memory goes,
  and 12 threads.
- ``2026-12-20-second-layout.rst``: the second layout from synthesis, routed
  with no violation, and the own checks on it.
- ``2026-12-21-eco-flavours.rst``: the routed ECO that stopped on a pin
  without access point, and the ECO by threshold flavour.
- ``2026-12-21-second-signoff.rst``: the full sign-off run on the second
  layout, with its worst paths (``2026-12-21-second-signoff-paths.txt``) and
  IR-drop maps.
- ``2026-12-21-constant-registers.rst``: three registers that only load a 1,
  kept as flip-flops for sign-off's rtl check.
- ``2026-12-21-clean-build.rst``: ``make signoff`` from a clean checkout,
  its stage times, and the detailed routing that did not finish in time.
- ``2026-12-21-router-heap.rst``: the detailed router's memory by owner,
  from a heap profile of its first round.
- ``2026-12-21-release-1.0.rst``: release 1.0, the clean ``make signoff``
  run, its sign-off, own checks and hand-off views, with its worst paths
  (``2026-12-21-release-paths.txt``), layout picture and IR-drop maps.
- ``2026-12-22-fourth-layout.rst``: the fourth layout, its sign-off and own
  checks, with its worst paths (``2026-12-22-fourth-paths.txt``), layout
  picture and IR-drop maps; the tree nets that the global router led round
  the bank columns.
- ``2026-12-22-clock-routes.rst``: the fifth layout, with the clock nets
  routed on their own at global route, its sign-off and own checks, worst
  paths (``2026-12-22-clock-routes-paths.txt``), layout picture and IR-drop
  maps.
- ``2026-12-22-clock-pin-straps.rst``: the clock nets routed alone, which
  shows the wire left off M5 and M6 at tree pins under the strap pairs, the
  tree cells moved clear of them, a larger hold margin at FF, and the rtl
  check with the new sign-off version.
- ``2026-12-22-tree-first.rst``: the tree nets routed first in detail with
  M2 to M4 closed outside their pins' windows, the wire left off M5 and M6
  on that database, and the routing of the other nets round them that
  stalled.
- ``2026-12-23-tree-held.rst``: the sixth layout, the rest routed round the
  tree wires held as fixed shapes; the router's markers on the tree wires
  shown to come from reading them back; the writer's stop; and the sign-off that failed
  routing and drc between tree nets and other nets.
- ``2026-12-23-tree-guided.rst``: a new build to global route on a slower
  machine (the fifth layout's figures), the rtl check run again, and the tree
  wires read back with guides over their own wires: the router's markers and
  the wires unchanged through two rounds.
- ``2026-12-23-seventh-layout.rst``: the seventh layout, with shift 22 in the
  N = 1296 rate 2/3 table and the memories' fast-corner term, the tests that
  fail without the fix, the ECO's hold step by flavour, its sign-off, own
  checks, macro clock lead and hand-off views, with its worst paths
  (``2026-12-23-seventh-paths.txt``), layout picture and IR-drop maps.
