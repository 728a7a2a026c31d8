First routed database and sign-off run
======================================

Detailed routing of the free placement (flow of commit d048a39, six threads,
32 GB of swap set up by hand) finished after 2 h 36 min with no violation,
in six rounds:

::

   [INFO DRT-0199]   Number of violations = 48594.
   [INFO DRT-0199]   Number of violations = 8458.
   [INFO DRT-0199]   Number of violations = 6732.
   [INFO DRT-0199]   Number of violations = 220.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:46:17, elapsed time = 02:24:35, memory = 42537.45 (MB), peak = 46707.51 (MB)
   [INFO ANT-0002] Found 0 net violations.

The fill stage first stopped on the SLVT cells' gaps (``DPL-0050 No fillers
found for SLVTN``) and now takes the fillers of all three flavours (commit
9cb27d6). The final database, DEF, netlists and GDS (279 MB) were written in
``/var/cache/cdec-build`` at 13:34, and ``signoff run signoff/cdec.toml -j 10
--record`` started on them, with the own checks beside it
(``2026-12-20-routed.png`` is the picture of that database).

Sign-off items
--------------

The whole run had not ended when the session's work was landed. Items it had
judged by then, and those of the parts started beside it (``--only``, each
with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, size, design, bench, coverage, mutants
     - pass
     - as in CI; four control mutants survive, as listed before
   * - equiv (final netlist against synthesis)
     - pass
     - compared with ``scan_en`` and ``test_mode`` low
   * - grid
     - pass
     -
   * - power
     - pass
     - 125.4 mW on the workload, macros at their stated power (an estimate,
       since the memories have typical views only)
   * - structure
     - fail, then pass
     - ten inputs that the interface ignores (descriptor bits 63:56,
       register address bits 1:0) were not listed; listed with that reason,
       ``--only structure`` passes
   * - gatesim
     - fail (0 of 22)
     - every run passes from the three random starts on both netlists
       (33 of 33 each); from all ones every run stops at the first edge on
       the bank model's read-write collision check (word 63), because the
       bank request registers hold ones until the synchronous reset clears
       them
   * - rtl
     - fail
     - 2 registers differ (``update_insert`` of check lane 0 in each unit),
       2,984 are unmatched (the banks' address and data registers) and
       1,815 undecided; ``equiv`` passes, so the difference lies between the
       RTL as the check reads it and synthesis
   * - frozen, rebuilt, antenna
     - N/A
     - nothing frozen; no rebuilt view listed; the kit has no antenna rules
   * - slack
     - fail (28 of 36 items)
     - ``func`` setup met: WNS +47.8 ps at SS, +285.5 ps at FF. ``func``
       hold: 4 endpoints at SS (worst -13.9 ps, ``llr_data[191]`` into the
       input buffer's beat buffer), 249 at FF (worst -12.5 ps at bank 5's
       write mask, -0.976 ns in all). ``shift`` setup -3.394 ns at SS,
       -3.202 ns at TT and -3.115 ns at FF, one endpoint: ``rst_n`` to the
       register side's synchronizer of the decoder reset; in ``shift``,
       ``rst_n`` carries the ports' 4 ns input delay on ``clk``, and the
       1.25 ns ``clk`` to ``reg_clk`` crossing bound then applies. ``shift``
       hold -30.9 ps at SS (5 endpoints), 250 endpoints at FF
   * - electrical
     - fail (11 of 13)
     - 16 slew violations at SS in each mode, worst 174.1 ps against 160 ps
       at ``_09350_/A``
   * - corners, parasitics
     - pass
     - one set of RC rules serves the slow and the fast corner
   * - lvs
     - pass
     - the GDS's metal and vias traced to the cells' pins; the memories are
       black boxes
   * - drc
     - pass
     - the flow's deck on 138 of the die's 690 windows; 96,519 markers in 18
       rules that stock blocks break too are not judged
   * - placement, macros (part run)
     - pass
     -
   * - crossings (part run)
     - fail
     - 550 crossings with no ``[[crossing]]`` entry; the configuration lists
       none yet

::

   fail hold/func/FF: -0.012473 ns (at least 0), g_bank[5].u_bank/write_mask[62]$_DFF_P_/QN to g_bank[5].u_bank/u_mem/wmask_in[62]; 249 of 38616 endpoints miss, by 0.9764 ns in all
   fail setup/shift/SS: -3.3938 ns (at least 0), rst_n to u_regs/u_decoder_reset_sync/first_stage$_SDFF_PP0_/D; 1 of 38620 endpoints miss, by 3.394 ns in all
   fail slew/func/SS: 16 pins over; worst _09350_/A 0.1741 ns (at most 0.16), g_unit[1].u_siso/u_extrinsic/_07019_/A 0.1731 ns (at most 0.16)

The run's clocks, sdc, constrained, exceptions, routing, IR drop with the pad
sources, goals and record items had not ended when the work was landed;
they are not judged here.

IR drop with one source point a bump (``make ir-points``) failed at 125.4 mW:

::

   fail drop/VDD: 5.0264 % (at most 2), 35.2 mV at g_bank[2].u_bank/u_mem (50.404, 44.16)
   fail drop/VSS: 4.6876 % (at most 2), 32.8 mV at g_bank[0].u_bank/u_mem (50.404, 76.56)

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - scan shift (Icarus, final netlist)
     - pass
     - 17 of 17 chains
   * - four-state reset check
     - pass
     -
   * - hold buffers
     - pass
     - 4,123, 1.48% of cell area
   * - floorplan and scan targets, cell count
     - pass; cell count listed
     -
   * - transitions (RCX extraction)
     - fail
     - SS: 10 clock pins over 80 ps (worst 89.8 ps at a macro clock
       buffer's output), 16 data pins over 160 ps (worst 174.1 ps); FF: none
   * - non-leaf clock wire on M5 and M6
     - fail
     - 380.6 um of 10,594 um on M2 to M4 and M7, in 149 of 373 nets, beyond
       the landing jogs at pins
   * - macro input hold at FF (extracted)
     - open
     - banks 0, 1, 4 and 5 and unit 0's stack miss by 2.2 to 12.5 ps; the
       rest meet it with 2.5 ps or more

Next
----

An ECO stage on the routed database (repair of the slew and hold misses at
the extracted parasitics, the changed nets routed again), bank enables held
low during the logic reset for the all-ones start, and the rest of the
sign-off run.
