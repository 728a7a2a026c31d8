Second layout from synthesis
============================

The design was laid out again from synthesis with every fix that the first
full sign-off run called for, in one pass: the synthesis that keeps the RTL's
registers, the grid over every macro, the macro clock buffers and lead, hold
and slew repair on the route estimate at both corners, the tree's guides on
M5 and M6, and detailed routing on 12 threads. The run started at 23:04 on
2026-12-20 in ``/var/cache/cdec-build`` with ``make route`` from commit
19f14f3 (global route from commit d12c432, detailed route from commit 06956dd,
restarted at the route stage to take the new thread count).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
     - result
   * - synthesis
     - 453
     - 0.7
     - 139,698 cells, 19,650 flip-flops
   * - modules, scan, floorplan, grid
     - 69
     - 0.8
     - utilization 52.6% of the frozen L
   * - global and detailed placement
     - 496
     - 3.1
     - 147,413 placed cells, 29.8% SLVT
   * - clock tree, stitching
     - 224
     - 2.4
     - macros on tree nets 7 to 11 ps ahead of the 120 ps lead's target
   * - repair at SS, at FF (placement estimate)
     - 232, 146
     - 2.1
     - setup +2.2 ps, hold +7.4 ps at SS, +5.5 ps at FF
   * - global route and repair at SS
     - 1,906
     - 3.6
     - no overflow, 1,319,354 um; 1,832 slew violations within the 30%
       margin, 788 cells resized and 2,132 buffers on 1,145 nets; 201 hold
       buffers; setup +18.0 ps, hold +29.4 ps; 22 pins still over 160 ps
   * - repair at FF on the same routes
     - 182
     - 2.9
     - 473 hold buffers, hold +11.3 ps; 430.9 um of tree guides in 26 nets
       moved from M2 to M4 to M5 and M6
   * - detailed route, 12 threads
     - 7,187
     - 47.7 (48.9 resident by ``time``, 11 GB of swap in use)
     - no violation after 1 h 53 min of routing (48,294, 8,400 and 6,612
       after the first three rounds), 1,050,078 um, 1,669,151 vias, no
       antenna violation
   * - fill, netlists, DEF, GDS
     - 38 and about 90
     - 1.6
     - 156,473 cells besides fill, taps and decap

The slow-corner repair on the route estimate took 32 minutes against 14 on the
first database, for the wider slew margin. The 22 pins left over 160 ps on the
estimate lie on a few nets whose drivers ``repair_design`` did not resize, the
worst an INVx1 in unit 0's extrinsic stage that drives five loads 27 um apart
(218 ps); the ECO stage's family upsizing takes such drivers.

The route took 2 h 0 min against 2 h 36 min on six threads for the first
database, at the same peak: memory filled as the first round covered the die
and the last 11 GB went to swap, which slowed the later rounds.

Own checks on the routed database
---------------------------------

Extraction with the platform's via resistances (``scripts/extract_parasitics.tcl``),
run on ``build/cdec/10_route.odb`` (fill changes no wire) and on
``build/cdec/11_final.odb``:

.. list-table::
   :header-rows: 1

   * - check
     - first routed database
     - second routed database
   * - ``make check-transitions``, SS
     - 10 clock pins over 80 ps (89.8 ps), 16 data pins over 160 ps (174.1 ps)
     - no clock pin over (71.7 ps), 30 data pins over (204.0 ps)
   * - ``make check-transitions``, FF
     - none over
     - none over (62.4 ps clock, 116.7 ps data)
   * - ``make check-clock-layers``
     - 380.6 um off M5 and M6 in 149 of 373 nets, longest 54.7 um
     - 290.4 um in 158 of 395 nets, longest 13.6 um
   * - ``make macro-report``, FF input hold
     - banks 0, 1, 4, 5 and unit 0's stack short by 2.2 to 12.5 ps
     - every macro met, the least 8.3 ps (bank 5)
   * - ``make macro-report``, supply vias
     - 1 on some stripes of banks 0 and 2
     - at least 4 on every stripe of banks and stacks, 16 on the channel
       memories
   * - ``make check-hold``
     - 4,123 hold buffers, 1.48% of cell area
     - 3,313 hold buffers, 1.16%
   * - ``make check-cells-final``
     - 154,632 cells, 27.7% SLVT
     - 156,473 cells, 28.5% SLVT (plan 150,000)
   * - ``make check-floorplan-final``
     - passed
     - passed; the chain trace now follows the hold buffers on the links and
       finds 17 chains of 1,207 to 1,235 flops on ``clk`` and 114 on
       ``reg_clk``

Before that change ``check_floorplan`` stopped at the first hold buffer on a
chain link and printed only a note that the chains were not stitched, on the
final database of either run.

The ECO stage's slow session (``make build/cdec/10_eco_slow.odb``, 382 s) times
the extracted wires as sign-off does: setup +14.0 ps and hold +17.8 ps at SS in
``func``, 30 slew violations. The 30 pins hang on four nets. ``repair_design``
judges slew on its own wire estimate and did not size their drivers, so the
stage's family upsizing does (two NAND2x1 to NAND2x2, two INVx1 to INVx2),
with 14 buffers on 13 nets, after which no slew violation is left. Setup fell
from +47.8 ps on the first database to +14.0 ps, still met; its paths have not
been read yet.

The fast session (``make build/cdec/10_eco_repair.odb``) then reads hold at FF
on the extracted wires, with the slow session's 47 changed nets estimated:
+5.1 ps, setup +309.4 ps, no slew violation.

Not run yet
-----------

- The ECO's detailed route, so fill still reads the routed database with the
  30 slew violations.
- Sign-off on the second routed database: ``signoff run signoff/cdec.toml
  --record`` takes about 1 h 40 min and is the next run. Until then its figures
  (ir, drc, lvs, rtl, gatesim, slack in both modes) are open.
- ``make scan-capture`` (about 40 minutes), ``make scan-coverage`` and
  ``make gating-report`` on the new netlist. ``make scan-shift`` passed on it
  (17 of 17 chains, none wrong or unknown), as did ``make x-check``.
