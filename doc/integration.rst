Integration notes
=================

SABINE-CDEC is delivered as one flat hard block, ``cdec``, for the baseband's
top level, which carries four copies. These notes give what the top needs to
place, feed, clock and time it. Figures marked as estimates rest on the
typical-only SRAM views or on a placed database, not on a signed-off layout.

Outline and pins
----------------

The outline is an L: a 1.3:1 bounding rectangle with a notch of 40% of its
width by 45% of its height cut from the top-right corner, where the demapper
sits. The flow derives the size from the synthesized cell and macro area at
52% utilization, so the figures below follow the netlist; the floorplan stage
prints them on every run.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - notch, horizontal inner edge
     - ``llr_valid``, ``llr_ready``, ``llr_data``
     - M5
   * - notch, vertical inner edge, lowest 40 um
     - ``desc_valid``, ``desc_ready``, ``desc_data``
     - M4
   * - bottom
     - ``hd_valid``, ``hd_ready``, ``hd_data``, ``hd_last``, ``hd_status``
     - M5
   * - left
     - ``reg_*``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4

Pins on the inner edges run from the notch's corner outward, spread over the
free edge. Port registers sit next to their pins. The block's routing uses M1
to M7; M8 and M9 carry the block's power straps and must not be crossed by
top-level signals over the block.

Demapper
--------

The demapper must put the number of LLR beats of each block in the
descriptor's beat count and then send exactly that many beats. This holds for a
descriptor that the block will reject as well, because the LLR port has no
last-beat marker and the count is what keeps the following blocks aligned.
The counts and the rejection rule are in the SABINE-CDEC interface
(Descriptor, LLR beats).

Power
-----

The block has one supply pair, VDD and VSS, joined to the top's grid on M9.
The static drop limit of 2% of the supply is the block's own share, from the
bump pads down to the cells. The top's share, from the package to the pads,
comes on top and is the top's budget.

The drop is judged with the supply fed at the chip's bumps: 16 um pads on a
50 um pitch for each rail, modelled as source points on every M9 strap under
each pad. A bump pair must sit over the bank cluster in the L's elbow and
over each channel memory (CH0 in the upper leg, CH1 at the right end of the
lower leg), where the macro power is densest (8 mW for each 256 x 256
memory, 2 mW for each 64 x 64 memory, 20 to 30 mW of logic at 800 MHz).

The bump map that the block is judged with has rows at y = 25, 75, 125 and
175 um and columns every 25 um from x = 12.5 um, VDD in the even columns and
VSS in the odd ones, 38 bumps outside the notch. It is generated from the
grid by ``flow/bumps.tcl`` into the sign-off configuration, as source points
on the M9 straps under each pad, and a second file with one point a bump
serves for comparison (``make ir-points``).

Clocks and resets
-----------------

``clk`` (800 MHz) and ``reg_clk`` (100 MHz) are asynchronous, and the block
synchronizes every crossing itself. Both enter on the left edge. The tree
above the leaf buffers is routed on M5 and M6. The top must treat the two
clocks as asynchronous and time the block's ports against the budgets of the
SABINE-CDEC interface: LLR inputs 450 ps, descriptor 500 ps, hard-decision
outputs 625 ps, handshake returns 625 ps, register port 4 ns each way.

``rst_n`` and ``reg_rst_n`` may change at any time, asynchronously to their
clocks, and the block synchronizes both assertion and release. Each must stay
low for at least two cycles of its own clock. In scan shift, ``test_mode``
bypasses both reset synchronizers and both clocks run at 10 ns.

The insertion delay of ``clk`` at the port registers is measured after the
clock tree and is still open.
