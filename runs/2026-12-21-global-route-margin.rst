Global route with a wider slew margin and widened tree guides
=============================================================

Two causes found on the second layout's routed database go into the
global-route stage for the next layout. The stage was tried on the second
layout's tree database (``8_cts.odb``, unchanged) in a build folder of its own
on 2026-12-21 from 05:40, beside the full sign-off run, at a lower priority;
it has not been routed.

Slew margin
-----------

The three data pins over 160 ps that survive the flavour ECO
(``2026-12-21-eco-flavours.rst``) sit on 56 to 60 um nets from AO32x1 drivers
to BUFx2 loads. At the end of the global-route stage they read 104.9 ps on the
route estimate (8.75 fF of wire); extracted they read 174.6 ps (14.8 fF), a
ratio of 1.66. The stage repaired slew against 112 ps (30% margin), before its
setup repair. It now repairs against 96 ps (40%), which that ratio takes to
159 ps, and repairs slew again after setup repair.

.. list-table::
   :header-rows: 1

   * - figure (global-route stage, estimate)
     - 30%, second layout
     - 40%, trial
   * - slew violations found, cells resized, buffers
     - 1,832, 788, 2,132 in 1,145 nets
     - 3,922, 2,054, 4,298 in 2,147 nets (+1.5% area)
   * - second slew repair after setup repair
     - not run
     - 16 found, none repaired
   * - hold buffers, SS and FF
     - 201 and 473
     - 240 and 491
   * - setup WNS at SS, hold at SS and FF
     - +18.0, +29.4, +11.3 ps
     - +18.3, +23.2, +11.0 ps
   * - pins over 160 ps at SS at the end of the stage
     - 22
     - 22 (182 over 96 ps)
   * - the five drivers of the ECO's slew list (``_09097_``, ``_09360_``,
       ``_09045_``, ``_09380_``, ``u_shift_net/_3928_``)
     - 111.7 to 121.7 ps, unsized
     - two AO32x2 at 81.9 and 83.9 ps, three buffered at 31.9 to 34.0 ps
   * - slow session
     - 1,906 s
     - 3,433 s (beside the sign-off run)

The stage leaves 22 pins over 160 ps on its own estimate, as many as on the
second layout, where the routed database then had 30 on the extraction and
the flavour ECO cleared 27 of them.

Tree guides
-----------

On the routed database 171 of the 253 um of horizontal tree wire left on M2
to M4 lies within a gcell of one of the core grid's M6 strap pairs (0.67 um
every 5.4 um, a whole 0.57 um gcell row). The guides that the stage had moved
to M6 there were one row tall, on a row with no free M6 track, and the
detailed router went back to M4 (for example ``clknet_5_28__leaf_clk_regs``,
M4 runs of 2.6 to 3.1 um between leaf-buffer inputs at y = 121.5 um, under
the VSS and VDD M6 straps at y = 121.33 to 122.00 um). Each moved run is now a
gcell wider on each side, and M5 and M6 at its ends too. The trial moved
430.9 um in 26 nets, as before; what it does to the routed wire can only be
read after detailed routing.
