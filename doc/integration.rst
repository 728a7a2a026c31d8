Integration notes
=================

SABINE-CDEC is delivered as one flat hard block, ``cdec``, on an L-shaped
outline. The baseband carries four slices beside the demapper, which sits in
the notch of the L and feeds each slice's LLR and descriptor ports from
there.
These notes give what the top needs to place, feed, clock and time a slice.

Every figure in the tables below names the run that made it. The figures
marked *seventh layout* come from the build of 2026-12-23 from 22:23 with the
flow of commit 760f912 (``runs/2026-12-23-seventh-layout.rst``): its final
database, ``make handoff`` and ``make check-models`` on that database from
00:46 on 2026-12-24, and the sign-off run beside them. The views in
``handoff/`` are that layout's. Release 1.0 (``doc/release-1.0.rst``) was
handed off from the third layout, whose netlist, GDS and views carry a wrong
entry in the N = 1296 rate 2/3 base matrix and lack the fast corner's term on
the memories. Figures of another database say so.

Hand-off views
--------------

``make handoff`` reads the final database and never rebuilds it, so it runs
after ``make final`` (and after ``signoff run``, whose power report it reads).
Each view is a stage with a content stamp, so a changed input rebuilds only
the views that read it. The views are written to ``build/cdec/handoff/``, and
the text views are copied to ``handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``cdec.gds``
     - the final database with fill, as streamed by the flow
   * - netlists
     - ``cdec.v``, ``cdec_pg.v``, ``cdec_logic.v``
     - every cell, every cell with supply pins, and the logic alone
       (fill, tap and decap cells left out)
   * - abstract
     - ``cdec.lef``
     - the L outline, pins as placed, obstructions and supply pins (below)
   * - timing models
     - ``cdec_SS_func_max.lib`` and ``cdec_SS_func_min.lib``, and the same
       pair for SS ``shift``, FF ``func`` and FF ``shift``
     - port arcs with the grade, one corner and mode a pair, for max and
       min analysis
   * - constraints
     - ``cdec_SS_func.sdc`` and the same three others, ``cdec_grade.tcl``
     - ``flow/cdec.sdc`` as read on the final database at each corner and
       mode, and the grade script that it reads
   * - parasitics
     - ``cdec.spef``
     - extraction of the final database, which serves SS and FF alike
       because the kit's extraction rules hold one process corner
   * - clock latency
     - ``cdec_SS_func_latency.txt`` and the same three others
     - earliest, mean and latest register clock pin of each clock
   * - scan
     - ``cdec_scan.txt``
     - every chain with its clock, ports, length, polarity and flop order
   * - bumps
     - ``cdec_bumps.txt``
     - bump pad centres and nets from the power grid
   * - power
     - ``cdec_power.txt``
     - workload power and static IR drop from sign-off's report of the same
       database, or a line that says they are missing
   * - manifest
     - ``cdec_manifest.txt``
     - size and sha256 of every view, the database's sha256 and the commit

``make check-lef`` checks the abstract against the database (it runs inside
``make handoff``), and ``make check-models`` compares every port arc of the
four models with flat STA. Their failing runs are ``make check-lef-fails``
and ``make check-models-fails``.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die, bounding rectangle
     - 291.168 x 224.100
   * - notch, top-right corner
     - x 174.690 to 291.168, y 123.390 to 224.100 (116.478 x 100.710)
   * - core inset from every edge, the notch's included
     - 2.052 (38 sites) left and right, 2.160 (8 rows) top and bottom

The abstract declares ``SYMMETRY X Y``, so a slice may be flipped but never
turned, since the fins must keep the die's direction. Four slices can
therefore be mirrored into a 2 x 2 array whose notches meet in one opening
of 232.956 x 201.420 um for the demapper. Every LLR and descriptor pin then
faces the demapper, and the hard-decision outputs face outward.

Pins
----

Every signal pin is a 0.2 um deep rectangle on the outline. The abstract's
obstructions keep one track pitch clear around each pin, so that the top's
wire can reach it from outside the block.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (um, pin origins)
   * - notch, horizontal inner edge (y = 123.390)
     - ``llr_valid``, ``llr_ready``, ``llr_data[191:0]``
     - M5
     - x 175.968 to 289.872
   * - notch, vertical inner edge (x = 174.690)
     - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``
     - M4
     - y 124.656 to 163.104
   * - bottom
     - ``hd_valid``, ``hd_ready``, ``hd_last``, ``hd_status[15:0]``,
       ``hd_data[63:0]``
     - M5
     - x 46.704 to 127.536
   * - left
     - ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata``
     - M4
     - y 3.840 to 116.544
   * - left
     - ``reg_rst_n``, ``reg_clk``, ``clk``, ``rst_n``
     - M4
     - y 118.992 to 123.456
   * - left
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - M4
     - y 126.528 to 219.600

Pin origins are those of the abstract of the seventh layout, the same as in
release 1.0 and on the run of 2026-12-20. The interface groups and edges are fixed, and the
coordinates follow the frozen floorplan.

Interface timing
----------------

The budgets below are those of ``flow/cdec.sdc``. Each input budget is the
arrival after the clock edge, and each output budget is the time that the
top needs before the next edge. Both count from the clock as it arrives at
the block's registers, because the SDC refers every port delay to the
register whose clock arrival is nearest the mean of its clock. The top must therefore add
the block's mean clock latency (below) when it turns these budgets into its
own.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``llr_valid``, ``llr_data``
     - ``clk``
     - input 450 ps
     - input 4 ns
   * - ``desc_valid``, ``desc_data``
     - ``clk``
     - input 500 ps
     - input 4 ns
   * - ``hd_valid``, ``hd_data``, ``hd_last``, ``hd_status``
     - ``clk``
     - output 625 ps
     - output 4 ns
   * - ``llr_ready``, ``desc_ready``, ``scan_out[15:0]``
     - ``clk``
     - output 625 ps
     - output 4 ns
   * - ``hd_ready``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - ``clk``
     - input 625 ps
     - input 4 ns
   * - register port, ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 4 ns each way
     - 4 ns each way
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - 1.25 ns to the first synchronizer stage, no hold
     - held at 1

Every minimum delay is 0, and every hold check carries 8 ps of uncertainty.
Outputs are timed into 5 fF and inputs from a BUFx4. The crossings between
``clk`` and ``reg_clk`` are bounded inside the block, and the top must treat
the two clocks as asynchronous.

.. list-table:: Clock latency from the clock port, ideal drive, with the grade (``make handoff``, seventh layout)
   :header-rows: 1

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - ``clk``
     - SS
     - 283.4
     - 462.5
     - 611.5
   * - ``clk``
     - FF
     - 173.0
     - 273.3
     - 351.5
   * - ``reg_clk``
     - SS
     - 122.0
     - 148.7
     - 193.8
   * - ``reg_clk``
     - FF
     - 75.3
     - 88.9
     - 110.9

The figures are those of ``func``. In ``shift`` OpenSTA passes no clock
through a clock gate whose test enable is held at 1, so the shift files list
only the registers outside the gates (``clk`` mean 441.7 ps at SS).

Timing models
~~~~~~~~~~~~~

Each corner and mode has a model of its own, written in a session of its
own, because with both corners loaded in one session the fast model took the
slow clock-to-output and would hide hold misses at the top. Each model comes
as a pair that the top reads together, the ``_max`` library for max analysis
and the ``_min`` library for min analysis (``read_liberty -max`` and
``read_liberty -min`` in OpenSTA). The two differ only in their
clock-to-output arcs, which are the late ones in ``_max`` and the early ones
in ``_min``. The grade is in the arcs, so the top must not derate the
``cdec`` instance again.

- The arcs are written by OpenROAD's ``write_timing_model`` and then moved
  onto flat STA of the final database with the grade, at ideal input drive
  and the SDC's 5 fF output load. ``write_timing_model`` times the design
  without the SDC's derates and port loads, and its setup and hold arcs
  were 14 to 69 ps short of the grade at SS and 6 to 24 ps at FF
  (``make handoff``, run of 2026-12-20, on an earlier database).
- ``write_timing_model`` gives each output one clock-to-output arc, the late
  one, which overstated the early clock-to-output by up to 376 ps at SS and
  230 ps at FF. A second, parallel arc in the same library does not help,
  because OpenSTA then times both arcs with the first one's tables. That is
  why each model is a pair.
- The models must be timed with propagated clocks. The arcs hold the block's
  clock tree, and with an ideal clock OpenSTA takes the tree out again, as
  given by the models' ``min_clock_tree_path`` and ``max_clock_tree_path``
  arcs.
- The constraints are scalars, measured with an ideal step at the port. A
  slow transition from the top's driver adds the first gate's slew
  sensitivity on top.
- The resets' 1.25 ns bound ignores clock latency, which an arc cannot carry.
  The models time ``rst_n`` and ``reg_rst_n`` as ordinary inputs of their
  clocks, and the top sets its own bound.
- Ports without a path have no arc. ``desc_data[63:56]`` and
  ``reg_addr[1:0]`` are not read, ``scan_en`` and ``test_mode`` are constant
  in each mode, and the resets are constant in ``shift``. In ``shift`` the
  ports whose chain ends sit behind clock gates (``scan_in`` 3 and 12 to 16,
  ``scan_out`` 2 and 10 to 15 in the seventh layout's models) have no arc
  either, for
  the reason given under the latency table. The SDC's 4 ns budgets hold for
  them.

``make check-models`` reads each pair into a fresh sta session through a
one-instance wrapper and times every port arc as the worst path against one
clock, with the port delay at 0, no uncertainty, ideal drive and the SDC's
output load. Flat STA of the final database does the same at the same corner
and mode, and every arc of the one must be in the other within 5 ps. The
models are fitted to flat STA at exactly these conditions, so the arcs agree
to rounding, and 5 ps stays under the 8 ps of hold uncertainty that the top
adds to the same arcs.

.. list-table:: Model check against flat STA (``make check-models``, seventh layout)
   :header-rows: 1

   * - model
     - arcs
     - over 5 ps
     - largest difference (ps)
   * - ``cdec_SS_func``
     - 1,804
     - 0
     - 0.002
   * - ``cdec_SS_shift``
     - 1,748
     - 0
     - 0.010
   * - ``cdec_FF_func``
     - 1,804
     - 0
     - 0.002
   * - ``cdec_FF_shift``
     - 1,748
     - 0
     - 0.009

The same check fails on the SS ``func`` pair with the first output's late
clock-to-output scaled by 1.1 (``make check-models-fails``, seventh layout:
``desc_ready`` 102.7 ps over, 1,129.95 ps in the model against 1,027.23 ps
flat).

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``reg_clk`` at 100 MHz, asynchronous to each
other. Both enter on the left edge. The block synchronizes every crossing
itself, and the tree above the leaf buffers is routed on M5 and M6.

``rst_n`` and ``reg_rst_n`` are active low and may change at any time. Each
is synchronized in its own domain at assertion and at release, and each must
stay low for at least two cycles of its clock. At power-up both resets are
low, and ``rst_n`` stays low for at least five ``reg_clk`` cycles, so that
the register domain is reset before the decoder domain leaves reset.
Counting edges of the domain's clock from the first edge that sees the reset
at its new level:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - transfers still complete
     - handshake outputs low
     - first transfer after the rise
   * - ``rst_n``
     - 2.5 ns
     - at edges 1 and 2 after the fall
     - from edge 3 after the fall to edge 4 after the rise
     - edge 5
   * - ``reg_rst_n``
     - 20 ns
     - at edges 1 and 2 after the fall
     - from edge 3 after the fall to edge 4 after the rise
     - edge 6 (a waiting request is taken at edge 4)

The handshake outputs are ``llr_ready``, ``desc_ready`` and ``hd_valid`` for
``rst_n``, and ``reg_ack`` for ``reg_rst_n``. Each reset acts on its own
domain alone. What happens to blocks and register accesses in progress is
given in the SABINE-CDEC interface (Resets).

In scan shift ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns,
and both resets must be held at 1. ``test_mode`` bypasses the reset
synchronizers, so a reset that moves during shift reaches the handshake
outputs without a clock.

Demapper
--------

The demapper must put the number of LLR beats of each block in the
descriptor's beat count and then send exactly that many beats. This holds for
a descriptor that the block will reject as well, because the LLR port has no
last-beat marker and the count is what keeps the following blocks aligned.
The counts and the rejection rule are in the SABINE-CDEC interface
(Descriptor, LLR beats).

Scan
----

Chains 0 to 15 shift on ``clk`` and chain 16 on ``reg_clk``. Every scan flop
drives the chain from its inverted output, so a chain's ``scan_out`` repeats
its ``scan_in`` after as many shift cycles as the chain is long, inverted
when the chain is. ``cdec_scan.txt`` lists the order of every chain from
``scan_in`` on.

.. list-table:: Scan chains (``make handoff``, seventh layout)
   :header-rows: 1

   * - chains
     - clock
     - flops
     - inverting
   * - 0 to 15
     - ``clk``
     - 1,203 to 1,235 each, 19,523 in all
     - 3, 4, 8, 13, 14
   * - 16
     - ``reg_clk``
     - 112
     - no

Only the first stages of the synchronizers are on no chain.

Supply, bumps and power
-----------------------

The block has one supply pair, VDD and VSS. In the abstract their pins are
the power grid's straps on M8 and M9 over the L, where the chip's bumps land.
The block is judged with the supply fed at the bumps: 16 um pads, rows 50 um
apart and columns 25 um apart alternating VDD and VSS, each pad modelled as
source points on the M9 straps of its net under it. The map must put a VDD
and a VSS pad over the bank cluster and over each channel memory, where the
macro power is densest. ``cdec_bumps.txt`` holds the pad centres, generated
from the grid by ``flow/bumps.tcl``, and ``make handoff`` fails when the
committed source file of the IR-drop check is not that map.

.. list-table:: Bump map (``flow/bumps.tcl`` of commit 28e7903)
   :header-rows: 1

   * - rail
     - columns, x (um)
     - rows, y (um)
   * - VDD
     - 8, 58, 108, 158, 208, 258
     - 12, 62, 112, and 162 and 212 left of the notch
   * - VSS
     - 33, 83, 133, 183, 233, 283
     - 12, 62, 112, and 162 and 212 left of the notch

Pads whose centre falls in the notch belong to the demapper, which leaves 26
VDD and 24 VSS pads over a slice.

The static drop limit of 2% of the supply is the block's own share, from the
bump pads down to the cells. The top's share, from the package to the pads,
comes on top and is the top's budget.

.. list-table:: Power and IR drop of one slice (seventh layout)
   :header-rows: 1

   * - figure
     - value
   * - power of the bench workload
     - 127.9 mW (macros 84.8 mW, clock 10.0 mW, leakage 2.1 mW)
   * - four slices, four times one
     - 511.7 mW
   * - static IR drop, VDD
     - 1.04% (7.29 mV), at (71.1, 44.2) um at bank 3
   * - static IR drop, VSS
     - 1.67% (11.71 mV), at (147.9, 133.9) um on the cell row under CH0's
       lower edge

Sign-off's power run read the typical libraries and the activity of the
bench workload. Its IR-drop check took the macros at their stated power (8 mW
for each 256 x 256 memory, 2 mW for each 64 x 64 memory) and the bump map
above as the sources (``handoff/cdec_power.txt``). The first routed
database, with the previous grid and bump map, read 3.14% and 3.02% at bank
2 (run of 2026-12-20).

Keep-outs
---------

- The notch holds nothing of the block on any layer and is left to the
  demapper.
- Over the L, M1 to M7 are blocked in the abstract but for the clearances at
  the pins.
- The top's signals must not cross the block on M8 or M9 either, since those
  layers carry the block's straps and the bump landings. The abstract leaves
  the gaps between the straps open, so the top adds its own routing blockage
  there.
- The block places no cells outside the core inset given above.

Known limits and open items
---------------------------

The block is not signed off. The seventh layout, whose views are in
``handoff/``, reads SIGNOFF OPEN with 26 checks passed and only ``rtl``
open; release 1.0 read SIGNOFF FAIL with 24 passed
(``doc/release-1.0.rst``). ``signoff/pending`` carries each open item.

.. list-table::
   :header-rows: 1

   * - item
     - figure (seventh layout)
     - what it means for the top
   * - rtl comparison
     - 2 of 19,546 registers not shown equal with the RTL's
       (``update_insert``); the project's own check finds them equal
     - none at the ports, since equivalence with the synthesized netlist
       passes and every bench and gate-level run passes
   * - clock wire off M5 and M6
     - 139.4 um in 154 of 399 non-leaf clock nets
     - inside the block only

Hold is met at both corners in both modes (+19.0 ps at SS, +3.1 ps at FF,
the latter into bank 6's macro), and every macro input is met at FF by 3.1
ps or more (``make macro-report``, seventh layout). The throughput of two
SISO units meets the requirements' targets scaled to two units, not the
four-unit figures.
