First placement at two units
============================

The RTL at commit 1e19b97 with the flow of commit 45b40c8 was taken through
synthesis, scan flop swap, floorplan, power grid, global placement and
detailed placement in ``build/lead/run1`` (``make -f flow/flow.mk place
CDEC_BUILD=build/lead/run1``), four threads a stage. An earlier pass of the
same run, with the flow of commit ca2fc99 (tie cells shared, ports not
buffered), gave WNS -8.5 ps; its worst path ran from the turbo controller's
half flag through a chain of wire buffers across the lower leg to bank 7's
read enable. With each tie load given its own tie cell and every port
buffered, the worst path moved to the ACS loop.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - memory (MB)
   * - synthesis
     - 483
     - 657
   * - unit module lists
     - 15
     - 767
   * - scan flop swap
     - 19
     - 834
   * - floorplan, tie cells
     - 23
     - 624
   * - power grid
     - 32
     - 709
   * - port buffers, global placement
     - 288
     - 1,131
   * - electrical repair, detailed placement
     - 573
     - 2,858

The floorplan stage sized the L from the synthesized area:

.. code-block:: none

   floorplan: cells 18673 um2, macros 7927 um2, L core at 52% 51154 um2
   floorplan: die 290.736 x 223.560 um (aspect 1.300), notch 116.316 x 100.710 um (40.0% x 45.0%) from x 174.420 y 122.850
   floorplan: region unit0 holds 38091 cells, 5390 um2 in 13876 um2 (39%)
   floorplan: region unit1 holds 38192 cells, 5401 um2 in 14627 um2 (37%)

After electrical repair (6,819 buffers inserted) the design holds 148,271
placed cells (taps and end caps aside) in 19,777 um2. The worst path at SS is
now the forward radix-4 ACS loop of unit 0, the design's fixed critical path,
and it meets:

.. code-block:: none

   Startpoint: g_unit[0].u_siso/u_forward/metric[84]$_DFFE_PP_
   Endpoint: g_unit[0].u_siso/u_forward/metric[21]$_DFFE_PP_
     ...
                               1163.03   data arrival time
                        -40.00 1210.00   clock uncertainty
                               1180.87   data required time
                                 17.84   slack (MET)
   worst slack max 17.84
   tns max 0.00

The check of the floorplan and scan targets (``scripts/check_floorplan.tcl``)
passes on this database: die 290.1 x 223.0 um, notch 40% x 45% obstructed on
every routing layer, CH0 R90, CH1 R0, banks MY and R0, pins on their edges,
18,369 scan flops with SE on scan_en and no synchronizer first stage among
them, signals on M1 to M7 and straps on M8 and M9. Its first version
reported 18,368 scan flops with SE off scan_en on this database, because its
trace stopped at the first of the placement's buffers on that net; it now
follows buffer chains. ``make check-floorplan-fails`` shows it failing on
settings whose signal layers reach M8.

``scripts/check_cells.tcl`` counts 148,271 placed cells, against about
50,000 planned (a miss, listed in ``signoff/pending``), of which 42,814
(28.9%) are SLVT, within the 35% limit. It fails on this database without the
pending file (``make check-cells-fails``) and on a copy with every cell
swapped to its SLVT twin (100% SLVT).

After repair one data pin remains over the 160 ps transition limit:

.. code-block:: none

   max slew
   Pin                                    Limit    Slew   Slack
   g_unit[0].u_siso/_3791_/A             160.00  225.58  -65.58 (VIOLATED)

It is left to the repair after the clock tree.

The picture ``2026-12-20-placed.png`` (from ``flow/picture.tcl`` and
``flow/picture.py``) shows unit 0 in blue in the upper leg, unit 1 in green in
the lower leg, the turbo controller in red, the LDPC controller in yellow and
the input and output buffers in teal, with the macros in black and the notch
in grey. The input buffer landed at the left of the lower leg, far from the
LLR pins on the notch's horizontal edge; a region for it near the notch's
inner corner is open.

A clean clone of commit 16335a3 (the same RTL and flow) run through
``.ci/run`` with an empty HOME gave the same database: 148,271 placed cells,
WNS +17.84 ps, TNS 0, the floorplan check passing, and ``signoff run
--early`` passing lock, placement, sdc, constrained and exceptions (77,075
timed endpoints, 10 exceptions covering 1,090 endpoints). The whole CI run,
bench and mutants included, took 35 minutes.

Not run at this stage: scan stitching, clock tree, routing, hold, and every
sign-off check after placement.
