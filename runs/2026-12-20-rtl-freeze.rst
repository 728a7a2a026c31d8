RTL freeze
==========

The RTL is frozen at commit a9a9b63. It carries the last changes that the
second reading of the plan and the first passes through the clock tree called
for:

- reset assertion synchronized in each domain, ports closed by flops of their
  own clock (R2-3);
- the descriptor's beat count and the beat-counted rejection (R2-4);
- the turbo bank read hold on a read-write collision of one word (R2-5).

From here an RTL change needs a reason from a report, a review or a failing
test, and goes through the bench, coverage and mutants in CI like any other.

Synthesis of the frozen RTL (ORFS, corner WC, hierarchy kept, two SISO units;
``build/cdec/1_synth_stat.txt`` of the run in ``/var/cache/cdec-build``):

::

   === design hierarchy ===
      138814 2.51E+04 cdec
       13529 1.52E+03 cdec_in_buf$cdec.u_in_buf
   Chip area for top module '\cdec': 25109.050140
        2  5.5E+03   fakeram7_256x256
       10  2293.24   fakeregfile_64x64

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 138,814
   * - standard-cell area at synthesis
     - 17,230 um2 (25,109 um2 with the macros)
   * - standard-cell area after the scan swap (floorplan stage)
     - 18,653 um2
   * - macro area (2 x 256 x 256, 10 x 64 x 64)
     - 7,927 um2 (by the LEF outlines)
   * - L core area at 52% utilization
     - 51,115 um2
   * - die, bounding rectangle
     - 290.7 x 223.6 um (1.3 : 1)
   * - notch
     - 116.3 x 100.7 um, 40% x 45%, from (174.4, 122.9)

The coverage bar (90% of lines and branches) runs in CI with the bench and the
mutants (``make test``): 98.3% of lines and 96.9% of branches on commit
3be8fce.

Not settled at the freeze: global routing does not clear its overflow at the
notch corner, where the input buffer's wiring is densest
(``2026-12-20-global-route.rst``). If a floorplan fix does not clear it, the
input buffer's word packing is the candidate for an RTL change under the rule
above.
