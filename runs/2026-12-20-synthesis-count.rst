First synthesis and the unit count
==================================

The whole RTL was first synthesized at four SISO units (ORFS synthesis, corner
WC, hierarchy kept; the flow folder of that run was ``build/flow/real``). The
count was five times the 50,000 cells the plan expected:

.. code-block:: none

   === design hierarchy ===
      245422 3.86E+04 cdec
       13754 1.56E+03 cdec_in_buf$cdec.u_in_buf
       12007  1433.17 cdec_turbo_ctrl$cdec.u_turbo_ctrl
       13986 1.57E+03   cdec_shift_net$cdec.u_ldpc_ctrl.u_shift_net
       31123 9.08E+03   DFFHQNx1_ASAP7_75t_L

Each SISO unit came to about 41,600 cells, of which the eight check lanes
were 14,400 and the turbo datapath (ACS lanes, extrinsic, window buffer) most
of the rest. The storage alone was 31,000 flops against the plan's 15,000:
the check lanes keep their t values in delay lines of their own instead of the
window buffer, and the turbo controller stages a channel word and the boundary
metrics for every unit.

The plan lets the unit count be 2 or 4, set to come nearest 50,000 cells.
Two units come nearest, so ``SISO_UNITS`` is 2. The same RTL at two units
(run ``build/lead/run1``, commit e93512a):

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - area (um2)
   * - whole design
     - 138,658
     - 25,000, macros included
   * - one SISO unit
     - about 37,400
     - 5,200
   * - of which check lanes (8)
     - 9,550
     - 1,380
   * - of which ACS lanes (forward and backward)
     - 11,720
     - 1,370
   * - of which extrinsic
     - 6,990
     - 860
   * - turbo control with QPP generators and route
     - 15,430
     - 1,820
   * - LDPC control with sequencer and shift network
     - 10,620
     - 1,160
   * - input buffer
     - 13,590
     - 1,540
   * - output buffer
     - 4,400
     - 470
   * - flip-flops
     - 18,376
     -
   * - clock gates
     - 69
     -

Two units halve the throughput. The bench's workload gives 19,679 cycles for
a K = 6144 block and 7,954 for an N = 1944 rate-1/2 codeword, within the
targets that the requirements scale to two units (22,000 and 9,000) but not
within the locked four-unit figures (11,000 and 4,500), which stand in
``signoff/pending``.

Still open: the design is 2.8 times the planned cell count at two units. The
largest reductions in reach are the check lanes' own t storage (shared with
the window buffer, as the plan intended, about 4,000 cells a unit) and the
input buffer's packing network.
