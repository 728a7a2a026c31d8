Release 1.0 run: make signoff from a clean checkout
===================================================

``make signoff CDEC_THREADS=8 CDEC_ROUTE_THREADS=12 SIGNOFF_ARGS=--record``
ran on a fresh clone of commit 955244e into an empty build folder under
``/var/cache`` on 2026-12-21, on a machine of 15 cores and 47 GB with no swap
(the routing stage added its 32 GB swap file). ``make global_route`` started
at 18:28:55 and ``make signoff`` took over from its database at 19:23:26 in
the same clone and build folder, so no stage ran twice. The own checks ran
beside the sign-off command, and ``make handoff check-models
check-models-fails`` beside both from 21:19 (``CDEC_THREADS=2``). Sign-off's
``lock`` check was not applicable in the clone, which had no locked limits
beside it to compare; ``signoff run --only lock`` in the project's own
checkout, on the same configuration and limits file, passed (2 of 2) at
22:25. The layout is the
third from synthesis: registers that only load a 1 kept as flip-flops, slew
repair at a 40% margin from placement on, widened tree guides, and the ECO's
setup round.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 5 min 53 s
     - 0.7 GB
   * - modules, scan, floorplan, grid
     - 39 s
     - 0.8 GB
   * - global placement, placement
     - 5 min 35 s
     - 3.1 GB
   * - clock tree, scan stitching
     - 3 min 36 s
     - 2.4 GB
   * - repair at SS and at FF
     - 4 min 23 s
     - 2.2 GB
   * - global route and its repair at SS
     - 31 min 46 s
     - 3.7 GB
   * - the same at FF
     - 2 min 32 s
     - 2.9 GB
   * - detailed routing, 12 threads
     - 1 h 47 min 8 s
     - 49.0 GB resident (time), with up to about 16 GB in swap
   * - ECO at SS and at FF, with their extractions
     - 8 min 18 s (168.7 s and 176.9 s in the two repair sessions)
     - 3.8 GB
   * - fill, netlists, DEF, GDS
     - 27 s and about 25 s
     - 1.6 GB
   * - sign-off command (``-j 10``), with the own checks beside it
     - 1 h 21 min 14 s (own checks 46 min 54 s)
     - 20.3 GB (own checks 4.0 GB)

The clone reached the final database at 21:19:37, 2 h 50 min 42 s after
the start, against 1 h 52 min to global route alone in the clean run of
51f15b4 (``2026-12-21-clean-build.rst``). Two things made the difference:
the slew repair at the 40% margin now runs at placement, where it inserted
4,742 buffers in 169 s, so that the route-estimate repair found 1,038 nets
instead of 2,144 and the global-route stage took 31 min 46 s instead of
73 min; and this machine ran the stages faster (synthesis 5 min 53 s against
9 min 44 s, placement 5 min 35 s against 9 min 27 s, pin access 6 min
against 14.6 min).

Global route
------------

No overflow, 1,337,096 um. On the route estimate after the hold repair:
setup WNS -3.15 ps (TNS -5.34 ps) at SS, from the register-clock input
``reg_addr[3]`` to the scratch register's clock gate; hold +16.90 ps at SS
and +9.79 ps at FF; 711 hold buffers at SS and 1,237 at FF; 27 slew
violations on the estimate (149 pins over 96 ps), none at FF; 160,702 cells;
295.3 um of tree guides in 20 nets moved from M2 to M4 to M5 and M6.

Detailed routing
----------------

::

   Completing 10% with 0 violations.       elapsed time = 00:01:58, memory = 20624.64 (MB).
   Completing 60% with 20624 violations.   elapsed time = 00:14:45, memory = 40033.75 (MB).
   Completing 100% with 36869 violations.  elapsed time = 00:26:31, memory = 46463.84 (MB).
   Number of violations = 48649, 9095, 7837, 382, 43, 23, 6, 6, 0 (rounds 0 to 8)

Pin access took 6 min 2 s and round 0 26 min 37 s, round 1 32 min 47 s.
The router held up to 49.0 GB (47.8 GB by its own count), with up to about
16 GB in the stage's swap file; the cores stayed about 80% busy with swap
reads near 2 MB/s, unlike the clean run of 51f15b4. No violation after the
ninth round, 1,064,683 um of wire, 1,712,580 vias, no antenna violation.

The router's first minutes shared the machine with the memory probes of
``2026-12-21-router-heap.rst`` (three threads, the last stopped at 19:39
when memory ran short). About 2 GB of the router went to swap then and was
read back at 59 MB/s with the cores idle, so at 19:40 the swap file was
turned off and on again by hand, which read it back in 4 s; nothing else in
the run was done by hand.

ECO
---

On the extracted routed database at SS: setup +27.65 ps, hold +18.66 ps, 28
slew violations; the flavour rounds swapped 6 drivers (5 and 1), no register
clock pin drove over 64 ps, the setup round found no path under 10 ps; 0
slew violations after. At FF: setup +270.75 ps, hold +6.06 ps, no slew
violation. No cell was added and no wire changed, so the ECO routing stage
wrote the database as it was.

Own checks
----------

``make own-checks`` on the final database, beside the sign-off command
(46 min 54 s): FAIL on two checks, both listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, scan capture
     - pass: 17 of 17 chains shift, and load, capture and unload (1,202 to
       1,240 flops on the ``clk`` chains, 114 on ``reg_clk``)
   * - scan coverage
     - pass: 19,648 of 19,653 flops on chains (99.97%); the 5 off are
       synchronizer first stages; 69 of 69 clock gates with SE from
       ``scan_en``
   * - clock gating, four-state reset (X-CHECK), idle check
     - pass: 0 unknown control outputs in 3,199 ``clk`` and 400 ``reg_clk``
       idle cycles; 0 unit clock edges in 988 idle cycles
   * - hold share
     - pass: 5,759 hold buffers, 420.1 um2 of 21,341.5 um2 (1.97%, limit 10%)
   * - transitions
     - fail at SS: 1 clock pin over 80 ps (89.2 ps at ``wire7729/A``, a
       wire buffer on macro 10's clock branch), no data pin over 160 ps
       (142.7 ps); pass at FF (66.0 ps clock, 103.3 ps data); on the check's
       own extraction
   * - clock layers
     - fail: 239.3 um of non-leaf clock wire off M5 and M6 in 174 of 412
       nets (290.4 um on the second layout), besides 508.2 um of landing
       jogs at pins
   * - floorplan (with the chains traced), cell count, SLVT share
     - pass: frozen die and notch, 161,939 placed cells against about
       150,000, 27.7% SLVT (at most 35%)

Hand-off views
--------------

``make handoff check-models check-models-fails`` passed from 21:19: every
view built, ``check_lef`` passed, and every port arc of the four model pairs
is within 5 ps of flat STA (1,804 arcs in ``func``, 1,752 in ``shift``,
largest difference 0.005 ps). The same check fails on the SS ``func`` pair
with the first output's late clock-to-output scaled by 1.1 (``desc_ready``,
100.4 ps over), as it must. The power view was written before the sign-off
run had reported and was rebuilt by ``make handoff`` after it.

Sign-off
--------

``signoff run signoff/cdec.toml -j 10 --record`` from 21:20 to 22:42 on the
final database wrote ``runs/signoff.csv``::

   SIGNOFF FAIL cdec (not signed off): 24 passed; failed: clocks, electrical; open: rtl;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - size, bench, structure, design, coverage, equiv, crossings,
       placement, mutants, gatesim, parasitics, slack, corners, grid,
       exceptions, constrained, sdc, macros, power, lvs, ir, drc, routing,
       goals
     - pass
     - bench 15 of 15 items; gatesim 22 of 22 runs; mutants 30 of 30 and
       16 of 20 (survivors 96, 100, 102 and 105, as before); slack 36 of
       36 items; sdc 23 of 23; drc on 138 of 690 windows (133,868 markers in
       18 rules that stock blocks break too are not judged); goals 3 of 3
       (19,679 and 7,954 cycles, die 65,250.7 um2)
   * - electrical
     - fail only on the pending row ``cdec:electrical``, which has nothing
       left to cover
     - every item met: the worst data pin 142.7 ps at
       ``g_unit[1].u_siso/u_extrinsic/_09270_/A`` against 160 ps at SS
   * - clocks
     - fail only on the pending row ``cdec:clocks``, which has nothing left
       to cover
     - every item met, the 60 ps at registers' clock pins at TT included
   * - rtl
     - open (5 of 6), under its pending row
     - 3 of 19,537 registers not shown equal: ``update_insert`` of check lane
       0 in each unit and ``u_in_buf.desc_ready``
   * - lock
     - not applicable in the clone
     - passed in the project's checkout (above)

Both stale rows are removed from ``signoff/pending``. ``signoff run --only
electrical`` on the same database with its row removed passed 13 of 13
items from 21:57 (``--out`` of its own, 1,462 s), and ``signoff run --only
clocks`` with both rows removed passed 16 of 16 items from 22:23 (2,833 s).

.. list-table:: Timing at sign-off (worst slack in ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``func``
     - +27.6 (``hd_ready`` to ``u_regs/errors[14]``)
     - +270.8
     - +18.7
     - +6.1
   * - ``shift``
     - +780.1
     - +1,015.3
     - +18.7
     - +6.1

The worst setup and hold path of each mode at SS and FF is in
``2026-12-21-release-paths.txt`` (``make signoff-paths``).

Static IR drop with the bump pads as sources: 1.10% (7.70 mV) on VDD at
(57.7, 88.8) um, beside ``macro_clock_buffer_0`` as on the second layout,
and 1.15% (8.07 mV) on VSS at (57.9, 55.6) um, a hold buffer in bank 0,
against 2% (maps ``2026-12-21-release-ir-vdd.png`` and ``-vss.png``, ``make
ir-signoff-map``). Power of the bench workload at TT: 127.93 mW (macros
84.78 mW, clock 10.06 mW, leakage 2.12 mW). Wire 1,064,683 um (router), cell area
21,341.5 um2, 82,563 timed endpoints.

Hand-off views and their manifest
---------------------------------

``make handoff`` after the sign-off run rebuilt the power view from its
report; the text views are committed under ``handoff/``. The manifest
(``handoff/cdec_manifest.txt``) names the flow as ``955244e-dirty``: the
only tracked file changed in the clone was ``runs/signoff.csv``, which the
sign-off run itself wrote. The large views, rebuilt by ``make final`` and
``make handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256 (first 16 digits)
   * - ``cdec.gds``
     - 284,327,938
     - 9ef7084c0fa559e4
   * - ``cdec.v`` (with physical cells)
     - 64,241,521
     - f7465ddaa96002f5
   * - ``cdec_pg.v`` (with supplies)
     - 85,776,469
     - 674a603b5d01a629
   * - ``cdec_logic.v`` (without physical cells)
     - 36,424,801
     - b90125a5eb42b77d
   * - ``cdec.spef``
     - 296,923,956
     - 56deb3cd0647fc9b

Other runs on the same database
-------------------------------

- ``make unit`` in the clone from 22:40: every unit bench passes (1 min
  51 s). The RTL is that of the freeze; the unit benches have changed since
  only in their own code.
- ``make macro-report``: every M4 supply stripe of every macro has at least
  4 vias (16 on CH0 and CH1), and every macro's input hold is met at FF, the
  least by 7.9 ps at bank 2 (``wdata_in[58]``).
- ``make picture``: ``2026-12-21-release-routed.png``.

After the run
-------------

The one register that sign-off's ``rtl`` check left besides
``update_insert``, ``u_in_buf.desc_ready``, loads ``state_next == EMPTY``
from the input buffer's state machine, which synthesis encoded anew. A
synthesis that marks every state register as no state machine, committed
after this record, was laid out to the stitched database in a folder of its
own (``make stitch``, 21:51 to 22:10) and checked by ``signoff run --only
equiv,rtl`` on a configuration whose database is ``7_stitch.odb``: equiv
passes (6 of 6) and rtl leaves 2 of 19,545 registers, both
``update_insert``; ``desc_ready`` pairs. Cell area at synthesis grew from
25,344.7 to 25,383.4 um2. It takes effect in the next layout from synthesis.

What is open
------------

- rtl: 3 registers (2 with the synthesis above, not laid out).
- Own checks: 1 clock pin over 80 ps at SS on the own extraction (89.2 ps,
  a BUFx3 wire buffer of the tree stage on macro 10's branch), where
  sign-off's electrical and clocks find none; 239.3 um of non-leaf clock
  wire off M5 and M6.
- The run took 4 h 13 min to the sign-off verdict (2 h 50 min to the final
  database), within a session; detailed routing still needs the stage's
  swap file on this machine (49.0 GB resident).
