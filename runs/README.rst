Runs
====

One row a run that decided something. Timing is at SS with the grade derates,
40 ps setup uncertainty and estimated parasitics, before the clock tree
(ideal clocks), in mode ``func``. Area is the standard-cell area without
macros, taps and fill.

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

Records:

- ``2026-12-20-synthesis-count.rst``: the count at four units and the choice
  of two.
- ``2026-12-20-first-placement.rst``: the first placement at two units.
