Full sign-off run on the routed database
========================================

``signoff run signoff/cdec.toml -j 10 --record`` ran from 17:17 to 18:57
(1 h 40 min) on the final database of the first sign-off run (RTL a9a9b63,
routing and fill by the flow of commit 9cb27d6), with the constraints,
crossing list and bank model of commit 3e1a301. It is the first run in
which every check ended, and it wrote ``runs/signoff.csv``.

Changes since the first run
---------------------------

- Constraints. In ``shift``, ``rst_n`` carried the ports' 4 ns input delay
  on ``clk`` and met the 1.25 ns ``clk``-to-``reg_clk`` bound at the register
  side's reset synchronizer (-3.394 ns), and its hold into the decoder's own
  synchronizer was checked (-30.9 ps). Both resets are now asynchronous
  inputs in both modes, and every crossing is bounded to one ``clk`` period
  of the mode. ``func`` reads exactly as before, and the flow's stages read
  only ``func``, so the databases were kept. This run then failed ``sdc`` on
  the specification's 1.25 ns bound (below).
- Crossings. Five entries: both resets as reset schemes in ``func``, the
  request, acknowledge and decoder-reset levels as synchronizers, the held
  access and the held read data as qualified by them.
- Bank model. From the all-ones start each bank saw a read and a write of
  word 63 at the first edges, before the reset had cleared its request
  registers, and every gate-level run stopped. The model's collision check
  starts at the ninth clock edge.

Verdict
-------

::

   SIGNOFF FAIL cdec (not signed off): 21 passed; failed: gatesim, ir, sdc; open: rtl, slack, electrical, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, size, design, bench, coverage, mutants, structure, equiv
     - pass
     - mutants 30 of 30 and 16 of 20, the same four control survivors
   * - gatesim
     - pass on every run
     - 22 of 22 runs on both netlists, from the random and all-ones starts;
       the item failed only on the pending row left from the first run,
       since removed
   * - rtl
     - fail
     - 2,986 of 18,287 registers not shown equal; 2,199 RTL and 1,331
       netlist registers have no partner (the banks' request registers, the
       check lanes' insert flags); equiv passes
   * - grid, placement, lvs, drc, macros, corners, parasitics
     - pass
     - drc on 138 of 690 windows, 96,519 markers in 18 rules that stock
       blocks break too are not judged
   * - crossings
     - pass
     - 7 of 7 items
   * - slack
     - fail (32 of 36)
     - setup met in both modes (``shift`` +5.03 ns at SS); hold at SS -13.9
       ps on 4 endpoints (``llr_data[191]`` into the input buffer), at FF
       -12.5 ps on 249 (bank 5's write mask), the same in ``func`` and
       ``shift``
   * - electrical
     - fail (11 of 13)
     - 16 slew pins at SS in each mode, worst 174.1 ps at ``_09350_/A``
   * - sdc
     - fail (22 of 23)
     - ``limits/shift: set_max_delay: 10 (at most 1.25)``: the shift mode's
       bound of one shift period breaks the specification's 1.25 ns for
       crossings and asynchronous inputs (fixed below)
   * - clocks, constrained, exceptions
     - pass
     - ``rst_n`` and ``reg_rst_n`` are timed by ``set_max_delay`` alone,
       with no port budget
   * - routing, power
     - pass
     - 125.4 mW on the workload, macros at their stated power (an estimate)
   * - ir
     - fail
     - 3.14% on VDD and 3.02% on VSS, both at bank 2 (50.4, 44.2), with the
       bump pads as sources (136 points on VDD, 112 on VSS), against 2%
   * - goals
     - fail (listed)
     - 19,679 turbo and 7,954 LDPC cycles at two units against the locked
       four-unit 11,000 and 4,500
   * - frozen, antenna, rebuilt, levels, faults, record
     - N/A
     - record: the run wrote the figures, with nothing to compare

::

   fail hold/func/SS: -0.013916 ns (at least 0), llr_data[191] to u_in_buf/fifo_data[191]$_DFFE_PP_/D; 4 of 38616 endpoints miss, by 0.03948 ns in all
   fail hold/func/FF: -0.012473 ns (at least 0), g_bank[5].u_bank/write_mask[62]$_DFF_P_/QN to g_bank[5].u_bank/u_mem/wmask_in[62]; 249 of 38616 endpoints miss, by 0.9764 ns in all
   fail slew/func/SS: 16 pins over; worst _09350_/A 0.1741 ns (at most 0.16), g_unit[1].u_siso/u_extrinsic/_07019_/A 0.1731 ns (at most 0.16)
   fail drop/VDD: 3.1383 % (at most 2), 22 mV at g_bank[2].u_bank/u_mem (50.404, 44.16)
   fail drop/VSS: 3.0219 % (at most 2), 21.2 mV at g_bank[2].u_bank/u_mem (50.404, 44.16)
   fail limits/shift: set_max_delay: 10 (at most 1.25)

After the run
-------------

- gatesim. With the pending row of the first run removed, ``signoff run
  --only gatesim`` passes 22 of 22 items (309 s).
- sdc. The tester holds both resets inactive while it shifts, so in
  ``shift`` they are now set by case analysis, and every crossing bound is
  1.25 ns again (commit d82ef24). ``make constraints`` passes in both modes,
  and ``make early`` on the placed database passes sdc (23 of 23 items,
  longest ``set_max_delay`` 1.25 ns), constrained and exceptions.
- Own checks on the same database, with the via resistances now set in the
  extraction: the same verdicts and figures as in the first sign-off run
  (transitions at SS: 10 clock and 16 data pins over; clock layers 380.6 um
  off M5 and M6; macro input hold at FF short by 2.2 to 12.5 ps on five
  macros; 4,123 hold cells, 1.48% of cell area).

``runs/signoff.csv`` holds this run's figures, among them those of the old
shift bound (10 exceptions, 11.25 ns of maximum delays; ``make early``
gives 11 and 1.25 with the new constraints), so the next full run must be
recorded again.

Not run: the IR drop with one point source a bump was not repeated, and the
routed database has not been judged with the new constraints.

