Seventh layout: the N = 1296 rate 2/3 table entry and the memories' fast-corner term
=====================================================================================

Two faults reached the netlist and its timing after the fifth layout. The
layer sequencer's base-matrix table and the reference model both held shift
23 in layer 3, column block 10 of the N = 1296, rate 2/3 code, where IEEE
Std 802.11-2012, Annex F gives 22. The model encoded the bench cases with the
same table, so every run passed while standard codewords of that code
decoded wrongly. The grade script gave the memories 0.90 early at every
corner as a derate on their library cells, which takes precedence over the
design-wide ``-early -cell_delay -data 0.91``, so at FF the memories'
clock-to-output arcs, which start data paths, carried no fast-corner term.

The fix puts 22 in that entry of the RTL (commit 6f2435d) and of the model,
and gives the memories 0.86 early on their data arcs at FF (0.90 less the
4% term; 0.90 stays on any clock arc). Both reach the netlist or its timing,
so the design was laid out again from synthesis.

Tests that fail before the fix
------------------------------

The bench case ``ldpc_all`` was generated again with the corrected model,
with three more N = 1296 rate 2/3 blocks: a noiseless codeword (every LLR +8
or -8) at one iteration, and two at 5 dB at 3 and 15 iterations. ``signoff
run --only bench`` on a copy of the tree with 23 back in the RTL table:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 25 s
   ERROR block 5 (descriptor 000a400000014d5d): 13 of 14 beats wrong
   ERROR block 12 (descriptor 000a400000014f05): 6 of 14 beats wrong
   ERROR block 13 (descriptor 000a400000014f4d): 12 of 14 beats wrong
   ERROR block 14 (descriptor 000a400000014fbd): 11 of 14 beats wrong

and with 22, ``PASS bench 15 of 15 items passed``. The LDPC controller's unit
bench, whose vectors come from the model at run time, stops on the old table
(``case 8: 1223 APP values differ``) and passes on the new one with the rest
of ``make unit``. ``make check-annex-f`` compares every entry of the RTL's
and the model's twelve matrices (2,160 entries each) with Annex F typed in
``tests/fixtures/``; on the old RTL and the old model it reports the one
entry in each, and ``make check-annex-f-fails`` sees it fail on each copy
with that entry put back.

Build
-----

A fresh clone of commit 6f2435d into an empty build folder under
``/var/cache`` on a machine new to the project (15 cores of an AMD EPYC,
47 GB), ``make final CDEC_THREADS=8 CDEC_ROUTE_THREADS=12`` from 22:23 on
2026-12-23. Later commits were pulled into the clone before the stages that
read them: the ECO's hold step (commit 760f912) before the ECO ran, and the
regenerated bench cases before sign-off. ``make final`` took 8,374 s
(2 h 20 min). Stage times (``/usr/bin/time``):

.. code-block:: text

   synth               319.77 s      0.67 GB
   modules, scan        28.11 s
   floorplan, pdn       26.68 s
   global_place        119.61 s      1.10 GB
   place               256.32 s      3.17 GB
   cts                 128.36 s      2.38 GB
   stitch               22.20 s      0.96 GB
   repair_slow         173.63 s      2.14 GB
   repair_fast          91.70 s      2.08 GB
   global_route_slow 1,577.50 s      3.72 GB
   global_route_fast   179.62 s      3.00 GB
   route             4,820.66 s     48.93 GB   (12 threads, the stage's swap file in use, up to 14 GB of it)
   eco_slow            205.73 s      4.18 GB
   eco_fast            198.75 s      3.70 GB

Placement: setup -17.08 ps at SS with ideal clocks, 78 slew violations
before repair. After the tree and repair: setup +1.79 ps and hold +6.82 ps
at SS, hold +9.73 ps at FF. Global route: no overflow (M2 49.2%, M3 43.0%),
1,365,961 um; at SS setup +1.43 ps and hold +21.08 ps on the estimate after
2,155 buffers and 481 hold buffers, at FF hold +11.63 ps after 581 hold
buffers. Detailed routing: 51,109, 9,789, 7,588, 365, 31, 17, 14, 12, 10, 1,
1 and 0 violations in rounds 0 to 11; 1,082,132 um of wire and 1,738,615
vias.

ECO
---

At SS on the extraction: setup +29.37 ps, hold +19.05 ps, 22 slew
violations; 3 drivers and then 1 swapped to faster flavours cleared them; no
register clock pin over 64 ps; no setup path under 10 ps. At FF: setup
+290.56 ps and hold +1.31 ps. The new hold step found 32 paths under 3 ps,
every one from a register of bank 6 into its macro, and slowed each
path's launching flip-flop from L to R (each had at least 40 ps of setup at
SS); hold then read +3.13 ps, and no path was under 3 ps in the second
round. No wire changed.

While the step was written, a test on the global-route database showed that
the setup step's lookup of a cell in the database by the timer's name fails
on a name with bus brackets, which the database keeps escaped. No earlier
layout's setup step met such a cell, or the stage would have stopped. Both
steps now take the database object from the timer (commit 760f912).

Sign-off
--------

``make signoff CDEC_THREADS=8 CDEC_ROUTE_THREADS=12 SIGNOFF_ARGS=--record``
in the clone at commit 760f912, from 00:46 on 2026-12-24: ``signoff run
signoff/cdec.toml -j 10 --record`` and the own checks side by side on the
final database. The sign-off run took 4,229 s (15.3 GB) and wrote
``runs/signoff.csv``::

   SIGNOFF OPEN cdec (not signed off): 26 passed; open: rtl;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock is not applicable in the clone, which has no locked limits beside it.
rtl reports the same 2 registers as before, now of 19,546
(``update_insert`` of lane 0 in each unit), which the pending row covers as
a fault of the check. Worst paths (``make signoff-paths``,
``2026-12-23-seventh-paths.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - fifth layout
     - seventh layout
   * - setup, ``func``, SS
     - +14.8 ps
     - +29.4 ps (``hd_ready`` to ``u_regs/errors[19]``)
   * - setup, ``func``, FF
     - +270.7 ps
     - +290.6 ps
   * - setup, ``shift``, SS and FF
     - +780.4 ps at SS
     - +828.0 ps and +1,045.5 ps
   * - hold, SS, both modes
     - +20.5 ps
     - +19.0 ps
   * - hold, FF, both modes
     - +1.2 ps (bank 7)
     - +3.1 ps (bank 6's ``write_data[13]`` into its macro)
   * - static IR drop, VDD
     - 1.10%
     - 1.04% (7.29 mV) at (71.1, 44.2) um, bank 3
   * - static IR drop, VSS
     - 1.10%
     - 1.67% (11.71 mV) at (147.9, 133.9) um
   * - power of the workload (TT)
     - 128.1 mW (fourth)
     - 127.9 mW, macros 84.8 mW
   * - cells, area, wire
     - 164,550 placed (fourth)
     - 162,707 cells, 21,416 um2 of cell area, 1,082,132 um

electrical (13 of 13), clocks (16 of 16), routing, drc (138 of 690 windows),
lvs, gatesim (22 of 22), crossings, bench (15 of 15), coverage, mutants (the
same four survivors: 96, 100, 102 and 105), equiv, sdc and the rest pass.
The VSS drop rose from 1.10% to 1.67%: its peak lies on the cell row just
under CH0's lower edge, between x = 143 and 150 um, where clock and wire
buffers of this placement sit (``2026-12-23-seventh-ir-vss.png``). It stays
under the 2% of the specification; the drop was not traced further.

Own checks
----------

``make own-checks`` beside the sign-off run: every check passes but clock
layers. Scan shift and capture pass on all 17 chains (1,203 to 1,235 flops
on ``clk``, 112 on ``reg_clk``); scan coverage 19,635 of 19,640 flops;
four-state and idle checks pass; hold buffers 5,736, 1.95% of cell area;
no transition over the limits at SS (worst clock pin 66.4 ps, data pin
148.3 ps) or FF (50.8 ps and 101.6 ps); ``check-update-insert`` passes on
its 18 flip-flops; floorplan, pins, chains, layers, cell count and SLVT share
(27.4%) pass. Clock layers fail: 139.4 um of non-leaf clock wire off M5 and
M6 in 154 of 399 nets (147.6 um on the fifth layout), up to 8.8 um in one
net.

Macro clock lead
----------------

``make macro-lead`` on the final database with the own extraction, for the
specification's clock tree plan, which had stated a lead of 120 ps at SS and
about 70 ps at FF:

.. code-block:: text

   macro_lead: SS extracted 12 macros, least lead -35.8 ps, worst macro input hold 28.8 ps
   macro_lead: FF extracted 12 macros, least lead -17.3 ps, worst macro input hold 3.1 ps

The banks' least leads are 36.4 to 91.9 ps at SS and 28.2 to 59.2 ps at
FF; CH0 (-35.8 and -17.3 ps) and unit 0's window stack (-18.1 and -7.6 ps)
are clocked after a register that drives them. Their inputs meet hold by
data delay (+18.2 and +8.6 ps at FF, ``make macro-report``). The
specification now states the measured range.

Hand-off views
--------------

``make handoff check-models check-models-fails CDEC_THREADS=2`` beside the
sign-off run (2,892 s), then ``make handoff`` again after it for the power
view. ``check_lef`` passed; every port arc of the four model pairs is within
5 ps of flat STA (1,804 arcs in ``func``, 1,748 in ``shift``, largest
difference 0.010 ps), and the check fails on the SS ``func`` pair with
``desc_ready``'s late clock-to-output scaled by 1.1 (102.7 ps over). The FF
constraints now carry the memories' 0.86 on their data arcs:

.. code-block:: text

   set_timing_derate -cell_delay -early -clock 0.9000 [get_lib_cells {fakeram7_256x256/fakeram7_256x256}]
   set_timing_derate -cell_delay -early -data 0.8600 [get_lib_cells {fakeram7_256x256/fakeram7_256x256}]

The manifest names the flow as ``760f912-dirty``: the tracked files changed
in the clone were ``runs/signoff.csv``, which the sign-off run wrote, and the
views that the first ``make handoff`` copied into ``handoff/``. The text views
in ``handoff/`` are this layout's. Release 1.0's views
(commit a8a1507) keep the wrong table entry and 0.90 at FF.

Not run or not checked
----------------------

- The seventh layout's build began from commit 6f2435d and took later
  commits before the stages that read them, so it is not a single clean
  ``make signoff`` from one commit; no stage's inputs changed after it ran.
- lock was not compared in the clone; ``signoff run --only lock`` in the
  project's checkout passed on the commit that carries this record.
- drc covered 138 of the die's 690 windows, as the command draws them.
- The VSS drop's peak under CH0 was not traced.
- No copy of IEEE Std 802.11-2012 is on this machine. The fixture was typed
  from the standard's Tables F-1 to F-3 as known, not read from a copy here;
  it agrees with the RTL and the model in every entry but the one mended.
