Clock tree, scan stitching and hold
===================================

The first clock tree was built on the placement of commit e073541 (density
0.65) with the flow of commit dbdd290: chains stitched by placement before the
tree, macros taken off the clock during the tree and hung two levels above the
leaf buffer nearest them. Repair then ran at SS and at FF, each corner in a
session of its own.

Three problems showed in the reports.

- **scan_en.** Placement repair had buffered the enable of every scan flop and
  clock gate as chains of ``load_slew`` buffers, over 60 deep, 4.3 ns from the
  port to the last SE pin. With the enable free in the repair session (so that
  shift paths get hold repair) 16,722 endpoints failed setup. The chains are
  now removed in the stitch stage and the enable is spread by a tree on two
  grids (681 leaf and 37 branch buffers), and the repair sessions leave the
  enable's own paths out, since sign-off holds it constant in both modes.
  ``test_mode`` stays at 0 in those sessions: free, it timed the reset input
  through the synchronizer bypass to every flop.

- **Hold buffers.** Stitching before the tree put neighbours of a chain on
  different leaf nets. Repair inserted 6,408 hold buffers at SS and 15,421 at
  FF, 5,296 of them on SI pins, most in chains of BUFx2. Stitching after the
  tree, a leaf cluster at a time along the same hairpin bands, on the same
  placement gave 2,273 and 9,246.

- **Clock slew.** The RTL's ICGx1 gates gave 260 ps of slew at the roots of
  the unit trees, and macros hung straight on tree nets up to 90 um away gave
  up to 430 ps at the tree buffers and 340 ps at the macro pins. Gates with
  more than 16 sinks now take ICGx4, which also cut the insertion delay at SS
  by about 140 ps, and every macro is clocked through a BUFx8 of its own
  beside its pins, on the tree net whose arrival comes nearest to a lead of
  100 ps at SS ahead of the earliest register that drives it.

Macro input hold at FF before any hold repair (``scripts/macro_report.tcl`` on
the tree of the second attempt):

::

   macro_report: g_bank\[0\].u_bank/u_mem   clock 230.1 ps, worst input hold slack  12.3 ps at wmask_in[3]
   macro_report: g_bank\[4\].u_bank/u_mem   clock 199.9 ps, worst input hold slack  52.7 ps at wmask_in[38]
   macro_report: g_unit\[0\].u_siso/u_stack/u_mem  clock 263.0 ps, worst input hold slack -28.6 ps at waddr_in[0]
   macro_report: u_ch0/u_mem              clock 261.6 ps, worst input hold slack   2.9 ps at wd_in[88]

Eleven of the twelve macros meet the 50 ps input hold of their views at FF from
the clock lead alone; unit 0's stack is 28.6 ps short and gets delay cells.

.. list-table::
   :header-rows: 1

   * - attempt (placement density 0.65)
     - hold buffers SS
     - hold buffers FF
     - WNS SS after repair (ps)
     - hold WNS FF (ps)
   * - chains before the tree, macros two levels up
     - 6,408
     - 15,421
     - +1.2
     - +8.9
   * - chains after the tree by leaf, gates upsized
     - 2,273
     - 9,246
     - +8.1
     - +8.6

The first attempt's global route (layer adjustments M2 0.5, M3 0.3, above
0.2) was still removing overflow after 20 minutes and was stopped. The picture
of that placement showed each unit packed at the 0.65 target beside empty
rows, so placement now runs at a density of 0.60 and global routing keeps 35%
of M2 and 25% of the layers above in reserve.
