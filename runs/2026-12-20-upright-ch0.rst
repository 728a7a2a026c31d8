CH0 upright and the input buffer region
=======================================

CH0 stood R90 in the top of the upper leg, because the plan's first outline
left that leg 80 um tall. A FinFET memory cannot be built turned by 90
degrees, since its fins must run with the die's. At the outline that the
first synthesis gave, the upper leg is 100.7 um tall, so CH0 now stands R0 in
the leg's top-right corner with its pins toward unit 0, 8.6 um from the notch
edge, and takes the same macro grid as every other macro. The floorplan stage
refuses a turned macro, and ``scripts/check_floorplan.tcl`` fails on one.

Placement of commit e76f43c's RTL with only that change (build
``/var/cache/cdec-build``, placement of 04:13) missed timing badly:

::

   worst slack max -316.48
   tns max -203418.45
   1249 u_in_buf -> u_in_buf          (failing paths by start and end module)

Every failing path was inside the input buffer. Its cells spread along their
buses from the LLR and descriptor pins to the banks and both channel memories,
and internal paths crossed the die through chains of ten and more wire
buffers (``u_in_buf/wire9052`` to ``wire9061``, 35 ps each). The descriptor pins
had also been spread over the whole 100 um of the notch's vertical edge.

Fix: an inclusive region for ``u_in_buf`` in the strip above CH1, under the
LLR pins, at the notch's inner corner (97 x 32 um, 52% filled), with unit 1's
second slot trimmed to end below it, and the descriptor pins kept to the lowest
40 um of the vertical notch edge.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ps)
     - slew violations
   * - CH0 upright, input buffer free
     - -316.5
     - -203,418
     - 266
   * - CH0 upright, input buffer region (04:22)
     - +42.6
     - 0
     - 588

Both at SS with ideal clocks, in ``func``. The slew violations left after
placement repair are on data nets and are repaired after the clock tree.

Second move: the region at the corner
-------------------------------------

The strip above CH1 kept the input buffer's own paths short, but its requests
to CH0 (``input_ch_request``, about 500 bits) had to pass the notch's inner
corner to reach CH0's pins on its left edge, next to the LLR nets and the
check-lane inputs. On the placement of commit a9a9b63 (density 0.60) the first
global route was still removing overflow after 11 extra iterations and 20
minutes, and a probe with two iterations (``-allow_congestion``) named the
corner:

::

   violation type: Horizontal congestion
     srcs: net:check_in\[485\] ... net:input_ch_request\[228\] ... net:llr_data[19] ...
     comment: capacity:0 usage:24 overflow:24
     bbox = (221.7300, 140.2200) - (222.3000, 140.7900)

That cell lies in the notch, which has no capacity: the router pushed the
corner's nets over the obstruction. The region now stands in the top 54 um of
the lower leg between the banks and the notch corner (61.6 x 54 um, 48%
filled), below CH0 and beside the banks, and unit 1's first slot ends below
it.
