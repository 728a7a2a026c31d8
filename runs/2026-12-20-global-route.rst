Global routing does not clear its overflow
==========================================

Three placements were taken through the clock tree and repair at both
corners into global routing (``flow/global_route.tcl``: signals on M2 to M7,
the tree above the leaves on M5 and M6, up to 100 rounds of overflow
removal). None came out of the overflow rounds, and each run was stopped:

.. list-table::
   :header-rows: 1

   * - placement
     - reserves (M2, above)
     - stopped
   * - density 0.65, input buffer above CH1 (RTL e073541)
     - 50%, 30% on M3, 20%
     - after 20 minutes
   * - density 0.60, input buffer above CH1 (RTL a9a9b63)
     - 35%, 25%
     - after 11 extra rounds
   * - density 0.60, input buffer at the notch corner (RTL a9a9b63)
     - 35%, 25%
     - after 14 extra rounds, 30 minutes, with each round slower than the
       last

The router prints no overflow figure during its rounds, so the hot spots were
taken from probes of the same databases with two rounds and
``-allow_congestion``, whose congestion reports list the overflowing cells and
the nets in them.

Input buffer above CH1: the corner's nets were pushed over the notch, which has
no capacity:

::

   violation type: Horizontal congestion
     srcs: net:check_in\[485\] ... net:input_ch_request\[228\] ... net:llr_data[19] ...
     comment: capacity:0 usage:24 overflow:24
     bbox = (221.7300, 140.2200) - (222.3000, 140.7900)

Input buffer at the corner: the report's first 20,000 cells carry 119,104
tracks of overflow, and by 20 um tiles the worst lie between x 120 and 200 um,
y 60 and 160 um, that is on the input buffer's region and the part of unit 1
beside it:

::

   (160, 80) 10719    (160, 60) 8116    (160, 120) 7927    (160, 100) 6702
   (140, 60)  6602    (180, 120) 5923   (140, 140) 5909    (120, 60)  5376

Counting the nets named in the overflowing cells of that window, the input
buffer's own nets come first (83,072 mentions), then unit 1's forward
recursion (39,023) and its check lanes (15,910). The input buffer packs 32 LLRs
a beat into 252-bit memory words and 9-slot bank words through a rotator of 42
six-bit slots in six stages, whose later stages carry every slot across up to
32 slots: 13,600 cells in 1,600 um2 whose wiring does not fit the area that
the cells take.

The layout picture after the tree (``2026-12-20-clock-tree.png``) also shows
each unit in dense patches with empty rows beside them, at the 0.60 density
target.

A fourth placement charged wiring to the area (routability-driven global
placement) and enlarged the input buffer's region to 80 um of height (33%
filled), in a build of its own (``/var/cache/cdec-rd``, the flow of commit
b926831 with those two settings and the macro buffer names of 8f0745b). Placement and repair came out better (placed
WNS -21.5 ps; after the tree and repair at SS +5.4 ps, TNS 0, hold -0.08 ps at
SS and +8.0 ps at FF, 1,283 and 3,807 hold buffers), but the probe of its tree
database shows the same corner:

.. list-table::
   :header-rows: 1

   * - probe (two rounds)
     - overflow in the first 20,000 cells
     - worst 20 um tiles
   * - input buffer at the corner, 54 um
     - 119,104
     - (160, 80) 10,719; (160, 60) 8,116; (160, 120) 7,927
   * - routability-driven, region 80 um
     - 110,218
     - (160, 80) 13,629; (140, 60) 9,462; (160, 60) 8,686

Its own global route went through two sets of overflow rounds (52, then 27)
and was in a third after 75 minutes when the session's work was landed. A
probe of the same database with the reserves lowered to 20% on M2 and 10%
above was still in its twelfth round after 30 minutes.

Spreading the cells does not reach the cause: the input buffer's wiring needs
several times the tracks of the area that its cells take. The next step is the
input buffer's word packing in the RTL (under the freeze rule, with this record
as the reason), or an input buffer region several times larger, which the L
cannot give at 52% utilization without taking it from the units.

Nothing after global routing (detailed routing, fill, GDS, the full
``signoff run``, IR drop, the transition and clock-layer checks) has run on this
design yet.
