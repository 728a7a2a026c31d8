Full sign-off run on the second layout
======================================

``signoff run signoff/cdec.toml -j 10 --record`` ran from 04:44 to 06:31 on
2026-12-21 (1 h 47 min) on the final database of the second layout
(``runs/2026-12-20-second-layout.rst``) after the flavour ECO
(``runs/2026-12-21-eco-flavours.rst``), built in ``/var/cache/cdec-build``
by commit 41c7905, with the configuration and pending list of that commit.
It wrote ``runs/signoff.csv``. The worst setup and hold path of each mode at
SS and FF is in ``2026-12-21-second-signoff-paths.txt``; the IR-drop maps
are ``2026-12-21-ir-vdd-signoff.png`` and ``2026-12-21-ir-vss-signoff.png``
(``make ir-signoff-map``, from the run's voltages).

Verdict
-------

::

   SIGNOFF FAIL cdec (not signed off): 23 passed; failed: ir, slack, clocks; open: rtl, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, size, design, bench, coverage, mutants, structure, equiv,
       gatesim, crossings, grid, lvs, drc, placement, power, macros,
       parasitics, corners, exceptions, constrained, sdc, routing, goals
     - pass
     - gatesim 22 of 22 runs on both netlists; drc on 138 of 690 windows
       (132,673 markers in 18 rules that stock blocks break too are not
       judged); sdc 23 of 23 with every crossing bound at 1.25 ns; goals 3 of
       3 (19,679 and 7,954 cycles, die 65,250.7 um2)
   * - slack
     - every item met; failed only on the pending row ``cdec:slack``, which
       has nothing left to cover and is removed
     - setup +14.0 ps at SS in ``func`` (+774.4 ps in ``shift``), +309.5 ps
       at FF; hold +17.7 ps at SS and +5.1 ps at FF in both modes (table
       below)
   * - ir
     - both rails met; failed only on the pending row ``cdec:ir``, removed
     - 1.16% (8.09 mV) on VDD and 1.17% (8.20 mV) on VSS, both at
       ``macro_clock_buffer_0`` (57.5, 88.8), against 2%; 3.14% and 3.02% at
       bank 2 on the first database
   * - clocks
     - fail (14 of 16)
     - slew at registers' clock pins at TT: 64.3 ps at
       ``g_bank[3].u_bank/write_mask[62]$_DFF_P_/CLK`` against the command's
       60 ps, 12 of 19,650 pins over, in ``func`` and ``shift``; the same pin
       reads 71.7 ps at SS, within the specification's 80 ps
   * - electrical
     - open (11 of 13)
     - 3 data pins over 160 ps at SS in ``func`` and ``shift``: ``_09098_/A``
       179.8 ps, ``_09097_/Y`` 174.6 ps (and ``_09361_/A``), on two nets of
       56 and 60 um driven by AO32x1 cells that are already SL
   * - rtl
     - open (5 of 6)
     - 232 of 19,534 registers not shown equal, the netlist being the
       synthesis of commit 19f14f3; the three RTL registers without a
       partner are the ones that ``runs/2026-12-21-constant-registers.rst``
       keeps in the next synthesis

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - ``func``, SS
     - +14.0 ps, ``hd_ready`` to ``u_regs/blocks[17]`` (port budget
       0.625 ns on the mean register clock)
     - +17.7 ps, ``u_ch1/write_data[12]`` to unit 1's backward metric 40
   * - ``func``, FF
     - +309.5 ps
     - +5.1 ps, ``u_ch1/write_data[12]`` to unit 1's backward metric 40
   * - ``shift``, SS
     - +774.4 ps, ``u_regs/cross_word[0]`` to ``u_regs/cross_read_data[22]``
     - +17.7 ps, as in ``func``
   * - ``shift``, FF
     - +1,016.7 ps
     - +5.1 ps, as in ``func``

Figures written to ``runs/signoff.csv``: cell area 20,872.7 um2, power
127.51 mW, wire 1,050,079 um, 82,551 timed endpoints, 11 exceptions on 534
endpoints, the largest bound 1.25 ns.

Against the first full run (``2026-12-20-full-signoff.rst``): gatesim, sdc,
goals and the hold items now pass; ir falls from 3.14% to 1.17%; the slew
pins at SS from 16 to 3; rtl from 2,986 to 232 registers; clocks, which
passed on the first database, now fails at TT.

Own checks on the same database
-------------------------------

``make own-checks`` ran beside it (04:45 to 05:49): scan shift 17 of 17
chains, scan capture 17 of 17 chains (3 patterns), scan coverage, the
clock-gating share, the four-state check and the idle check, hold share
(1.16%), floorplan with the chains traced (17 chains), cell count against the
plan and SLVT share pass; ``check-transitions`` fails at SS (3 data pins,
179.8 ps; no clock pin over 80 ps, worst 71.7 ps) and passes at FF;
``check-clock-layers`` fails (290.4 um of non-leaf clock wire off M5 and M6
in 158 nets).

Second run after the ECO's clock round
--------------------------------------

The ECO's slow session then also read every register clock pin and gave the
drivers of those over 64 ps at SS the next faster flavour (commit 3a967a2):
the two leaf BUFx8 of the 12 pins, ``clkbuf_leaf_382_clk_regs`` (bank 3's
write mask, 20 sinks over 29.7 um) and ``clkbuf_leaf_90`` of unit 0's
register tree, went from L to SL. On our extraction the worst register clock
pin went from 71.7 to 68.0 ps at SS, setup and hold did not move (+14.04 and
+17.75 ps at SS, +5.12 ps at FF), and the 3 data pins stayed. A second
``signoff run signoff/cdec.toml -j 14 --record`` ran from 06:56 on that final
database, with the pending rows of ``slack`` and ``ir`` removed
(commit c4bec80), and rewrote ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - check
     - run of 04:44
     - run of 06:56
   * - slack
     - items met, failed on the stale row
     - pass (36 of 36)
   * - ir
     - items met, failed on the stale row
     - pass (2 of 2): 1.16% on VDD, 1.17% on VSS, as before
   * - clocks
     - 12 pins over 60 ps at TT, 64.3 ps
     - 9 pins over 60 ps at TT, 62.5 ps, at the same pin
   * - electrical
     - 3 pins, 179.8 ps
     - 3 pins, 179.8 ps
   * - rtl
     - 232 registers
     - 232 registers
   * - every other check
     - pass or not applicable
     - pass or not applicable; setup WNS +13.8 ps at SS (sign-off), hold +17.7
       and +5.1 ps as before

::

   SIGNOFF FAIL cdec (not signed off): 25 passed; failed: clocks; open: rtl, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The register clock pins left over 60 ps at TT are on the two leaf nets that
already have an SL driver; the next faster drive is a larger footprint. A
tree trial with leaf clusters of at most 30 um changed little (883 to 888
leaf buffers, the longest leaf net 52.8 to 43.8 um); clusters of 16 sinks
gave 1,094 leaf buffers, 12.4 um of mean leaf net, but 31 ps more insertion
delay, against a setup slack of 14 ps, and were not taken.

