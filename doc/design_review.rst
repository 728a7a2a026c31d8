Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and who saw only the requirements and the
plan. Each finding below was shown with a concrete failing case. The table
keeps the case, its severity, the fix that the plan and the specification now
carry, and the test or run that covers it. Bench runs are the ``+test=`` runs
of ``tb/cdec_tb.sv``; unit benches are in ``tests/unit/``. A result without a
run of its own comes from ``signoff run --only bench`` and the unit benches
on commit 821eb9f (2026-12-20), in which all 11 bench runs and every unit
bench pass. The released design has the same RTL, frozen at commit
a9a9b63: on it sign-off's bench (15 of 15 items), gatesim (22 of 22 runs on
both netlists), coverage and mutants pass, and ``make unit`` passes (release
run of 2026-12-21, ``runs/2026-12-21-release-1.0.rst``). Rows whose result
needs the layout give the release run's figure.

Rows R2-1 to R2-5 come from a second reading of the plan, made after the
trial netlist was placed. Each case was first run on the design as it then
stood, and the row says whether it failed there.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Interleaved half at K = 6144: each unit needs two reads and two
       write-backs a cycle, but one generator per unit stepping by one gives
       only one of each.
     - serious
     - One forward and one backward stride-2 generator pair shared by all
       units, since pi(uL + j) mod L = pi(j) mod L; the backward pair starts
       from the forward state saved at each window end.
     - ``tests/unit/cdec_qpp_route_tb.sv`` (every interleaved bank access for
       K = 40, 512 and 6144): passes at two and four units, 40,176 reads and
       40,176 writes checked; bench runs ``turbo_small`` and ``turbo_6144``:
       pass
   * - DR-2
     - K = 6144 (f1 = 263): even and odd accesses need different sub-block
       rotations in 575 of 768 steps, and f1 mod 4 = 3 needs a reversal, which
       no cyclic shift gives.
     - serious
     - Two 4-way permuters (even, odd) with rotation and reversal in each
       direction, in ``cdec_qpp_route``.
     - ``tests/unit/cdec_qpp_route_tb.sv``, both directions: passes; bench
       run ``turbo_qpp`` (both values of f1 mod 4): passes
   * - DR-3
     - N = 1944 rate 1/2: a stall per group word costs about 7,200 cycles
       against 4,500, and whole-word writes lose updates when two passes share
       a group word.
     - serious
     - Writes through the bank write mask, one slot at a time; stalls only at
       the layer barrier.
     - bench run ``workload``: ``FIGURE ldpc_cycles`` 7,954 against 9,000
       at two units; bench run ``ldpc_all`` (shifts not multiples of 9 in
       every code): passes, 15 codewords of the twelve codes
   * - DR-4
     - The 12-cycle write-back chain came to about 17 cycles once the bus
       registers and a stack round trip were counted.
     - serious
     - The bus registers are the shift network's stages and the last
       metrics stay in flops; the cycle table is in the specification.
     - assertion in ``cdec_ldpc_ctrl`` on every pass, in every LDPC bench
       run: never fails
   * - DR-5
     - Turbo K = 6144 followed by LDPC: the LDPC load overwrites the banks
       while the turbo hard decisions are still being sent; likewise turbo
       then turbo with ``hd_ready`` held low.
     - serious
     - The banks stay with the output until the last beat is taken; only the
       turbo channel-memory load overlaps the output.
     - bench run ``mixed`` (both orders, and ``hd_ready`` low for 1,000
       cycles): passes
   * - DR-6
     - A toggle handshake replays the last write after ``rst_n`` alone,
       acknowledges an access that never ran, and invents one after
       ``reg_rst_n`` alone.
     - serious
     - Four-phase level handshake acting on the rising edge of the
       synchronized request; edge detector loaded at reset release; access
       held pending while the decoder domain is in reset.
     - bench runs ``reset_decoder`` and ``reset_register``: pass
   * - DR-7
     - A register bank whose clock gate is closed never sees a synchronous
       reset edge.
     - serious
     - ``cdec_clock_gate`` ORs the synchronized reset into its enable.
     - bench runs ``reset_decoder`` and ``reset_register`` (every register
       read in the first cycle after release): pass
   * - DR-8
     - ``rst_n`` falls just after an edge with valid and ready high: the
       ready flop clears only at the next edge, where the demapper counts a
       transfer that the block drops.
     - serious
     - The handshake outputs were ANDed with the raw reset input, with a
       written timing exception. Replaced by the fix of R2-3.
     - bench assertion that no handshake completes while its reset is low,
       in every run: never fails
   * - DR-9
     - About 2 W/mm2 with one source point a bump gives over 3% static drop.
     - serious
     - Bumps modelled as 16 um pads, a bump pair over the bank cluster and
       over each channel memory, every pad inside the die; a grid over every
       macro (M5 every 2.16 um, M6 and M7 every 2.7 um, 4 vias on every M4
       stripe of a bank) and 1.7 um M8 and M9 straps every 5.4 um; bump map
       in the integration notes.
     - closed: sign-off ``ir`` on the released design's final database, with
       the bump pads as sources, reads 1.10% (7.70 mV) on VDD and 1.15%
       (8.07 mV) on VSS against 2% (release run of 2026-12-21,
       ``runs/2026-12-21-release-1.0.rst``, maps
       ``runs/2026-12-21-release-ir-vdd.png`` and ``-vss``); the second
       layout read 1.16% and 1.17%, the first routed database with the old
       grid 3.14% and 3.02% at bank 2
   * - DR-10
     - With two units both map to CH0: 440 words against 256.
     - serious
     - Unit u uses CH floor(2u/U).
     - every bench run, since the design runs at two units: pass; K = 6144
       in ``turbo_6144`` and ``workload`` (19,679 cycles); the turbo
       controller's unit bench at two and four units: passes, K = 6144 at
       six iterations in 19,094 and 9,926 cycles
   * - DR-11
     - CH0 must be R90 in the upper leg, which turns its M4 supply stripes
       parallel to M5 straps; two facing columns of four banks do not fit the
       leg.
     - serious
     - CH0's grid from M6 with stacked vias; banks in 2 x 2 facing pairs.
       Superseded for CH0 by R2-2: CH0 stands upright on the common macro
       grid.
     - ``scripts/macro_report.tcl`` (``make macro-report``) on the released
       design's final database (release run of 2026-12-21): every M4 supply
       stripe of every macro has vias, at least 4 a stripe on the banks and
       stacks (18 and 19 stripes), 16 on CH0 and CH1 (109 and 110 stripes,
       1,744 to 1,760 vias a net); on the final database of commit 9cb27d6
       banks 0 and 2 had 1 a stripe
   * - DR-12
     - Three units overflow a bank (L = K/3) and still give 9 rows a pass.
     - minor
     - ``SISO_UNITS`` must be 2 or 4, checked at elaboration.
     - elaboration of ``cdec`` with ``SISO_UNITS = 3`` in Icarus: stops
       with "SISO_UNITS must be 2 or 4", while 2 elaborates
   * - DR-13
     - The memories had no early derate and nets none at all.
     - minor
     - The grade script sets 5% on cells and nets and 10% on the memories,
       early and late, at every corner, plus the aging and fast-corner terms,
       on the memories too (1.17 late at SS, 0.86 early on their data arcs at
       FF), because a derate set on a library cell takes precedence over the
       design-wide one.
     - ``signoff run --early`` in CI: the sdc check passes at every corner in
       both modes (``runs/2026-12-20-first-placement.rst``); on the released
       design's final database sign-off's sdc (23 of 23) and corners (11 of
       11) pass (release run of 2026-12-21); the memories' FF term is in
       the seventh layout, whose sign-off passes sdc, corners and slack (36
       of 36 items, hold +3.1 ps at FF) and whose FF hand-off constraints
       carry 0.86 on the memories (``runs/2026-12-23-seventh-layout.rst``)
   * - DR-14
     - Zero iterations, an invalid K or an even f1 decode garbage or hang.
     - minor
     - Such descriptors are rejected with the error flag and no decode.
     - bench run ``malformed``: passes, 35 blocks
   * - DR-15
     - The storage alone is 15,000 flops, and 50 ps of macro clock skew at SS
       is only 29 ps at FF.
     - minor
     - Outline fixed at RTL freeze; each macro joins the tree through a
       BUFx12 of its own at the net nearest a lead of 120 ps at SS. The
       lead is not held after the join, so macro inputs meet their hold by
       lead and data delay together.
     - closed: cell count table in ``runs/2026-12-20-synthesis-count.rst``;
       on the released design's final database sign-off's hold is met at FF
       in both modes (+6.1 ps, every macro input included) and ``macros``
       passes (release run of 2026-12-21,
       ``runs/2026-12-21-release-1.0.rst``); ``make macro-report`` on the
       same database reads every macro's input hold met at FF, the least by
       7.9 ps at bank 2, with 5,759 hold cells in the whole design (1.98% of
       cell area); with a lead of 100 ps (commit 9cb27d6) banks 0, 1, 4 and
       5 and unit 0's stack had missed it by 2.2 to 12.5 ps; on the seventh
       layout (``runs/2026-12-23-seventh-layout.rst``) sign-off's hold is
       met at FF by +3.1 ps (bank 6), ``make macro-lead`` reads leads of
       -35.8 to +91.9 ps at SS and -17.3 to +59.2 ps at FF, and ``make
       macro-report`` every macro input met at FF by 3.1 ps or more
   * - R2-1 reset during register access
     - A decoder-side access has raised the crossing request, and ``rst_n``
       falls before the acknowledge reaches the register side. If the reset
       cleared the acknowledge and an edge detector loaded the still-high
       request at release, no rising edge would follow and ``reg_ack``
       would never come. A 4 ns pulse can also fall between two ``reg_clk``
       edges and be missed by the register side.
     - serious
     - No change. The design as built does not hang, because the decoder
       side acts on the level of the synchronized request and neither its
       request synchronizer nor its acknowledge flop is reset. The
       specification now states the rule and its outcome for each phase.
     - ``tests/unit/cdec_regs_tb.sv``: pulses of 4 ns and of two ``clk``
       cycles before the request is synchronized, after the access is
       performed and after the acknowledge is seen, for a read and a write;
       ``reg_ack`` within 17 ``reg_clk`` cycles, exactly one perform, reset
       seen. It passes as built, and an edge-detecting decoder side hangs in
       it. Bench run ``reset_decoder``: passes, with every access met by a
       pulse acknowledged
   * - R2-2 turned channel memory
     - CH0 stood R90 in the upper leg. A FinFET memory turned by 90 degrees
       runs its fins across those of the rest of the die and cannot be
       built, although placement and the abstract's checks pass.
     - serious
     - At the outline of the first synthesis the upper leg is 100.7 um
       tall, so CH0 stands R0 in its top-right corner, pins toward unit 0,
       fed by the same macro grid as the other macros. The floorplan stage
       refuses a turned macro. The descriptor pins moved with it, to the
       notch's vertical edge beside CH0's channel.
     - ``scripts/check_floorplan.tcl`` (orientation of every macro, fails on a
       turned one) in CI; ``runs/2026-12-20-upright-ch0.rst``; on the
       released design's final database every floorplan item passes, CH0 and
       CH1 R0 and no turned macro (``make check-floorplan-final``, release
       run of 2026-12-21)
   * - R2-3 reset gating at the ports
     - ``rst_n`` falls just before a ``clk`` edge. ``llr_ready``, ANDed with
       the raw reset, falls inside the demapper's setup window, and some of
       its flops take the beat while others do not. ``desc_ready``,
       ``hd_valid`` and, with ``reg_rst_n``, ``reg_ack`` behave the same.
     - serious
     - Both resets are asserted and released synchronously, with a
       two-cycle minimum pulse. Each handshake is closed by flops of its own
       clock from one edge before the logic reset until its release, and
       its inputs are masked in the same way. Beats at the two edges before
       the ports close belong to the block that the reset drops, which
       replaces the fix of DR-8, and the timing exception on the
       reset-to-port paths is gone.
     - ``tests/unit/cdec_reset_tb.sv`` (failed as built with 30 handshake
       changes between clock edges, 4 of them on ``reg_ack``, and passes
       now); bench runs ``reset_decoder`` and ``reset_register``, whose port
       checker fails any change of a handshake output away from a rising
       edge of its clock (failed on the earlier RTL, passes now)
   * - R2-4 beats of a rejected block
     - Beats of a rejected block. A descriptor with a reserved N is followed
       by 41 LLR beats. The LLR port has no last-beat marker and the
       descriptor had no beat count, so the block dropped none of them, and
       this block and every later one loaded misaligned LLRs with no
       descriptor error.
     - serious
     - Descriptor bits 55:46 carry the block's beat count. Every block takes
       exactly that many beats and a rejected one drops them. A count other
       than the code's is itself a rejection.
     - ``tests/unit/cdec_in_buf_tb.sv`` (failed before the fix): passes at
       two and four units, 19 blocks and 1,971 beats; bench run
       ``malformed`` (reserved N with 41 beats, counts one short, one over
       and zero): passes; the self-check of ``model/descriptor.py``: passes
   * - R2-5 read and write of one bank word
     - Turbo K = 512 (f1 = 31, f2 = 64), interleaved half: the write-back of
       one window and the reads of a later one address the same word of a
       bank in one cycle, in a few steps of every half (and K = 6144 with
       four units in 8 steps of each). The macro leaves the
       read data undefined then, and the bank model returned the old word,
       so every run passed.
     - serious
     - The turbo control holds the read for a cycle while a bank that the
       step needs writes the same word, and with two units reads only the
       banks it needs. LDPC needs no hold, since a pass and a later pass
       meet on one word only if (k - 1) d_c = 9.
     - The bank model returns X and stops the run on such a cycle, in every
       bench run and unit bench (``make unit`` shows it stopping once): no
       run stops; assertion in ``cdec_ldpc_ctrl``: never fails;
       ``FIGURE turbo_cycles`` 19,679
