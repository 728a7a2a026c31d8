Verification
============

The design is checked against a bit-exact reference model. The model
(``model/``) implements the arithmetic of the specification in Python, with
the LTE and 802.11 encoders and a seeded AWGN channel, and ``model/gen_cases.py``
writes the bench cases into ``tests/cases/``. Every good block of every case
is checked by the generator to decode to the transmitted bits, so a case that
the model decodes wrongly cannot be written.

Since the model also encodes the cases, a base matrix that the RTL and the
model share cannot be checked by the bench. ``make check-annex-f`` (in CI)
compares every entry of both copies of the twelve LDPC matrices with IEEE Std
802.11-2012, Annex F, typed in ``tests/fixtures/``, and
``make check-annex-f-fails`` sees it fail on each copy with one wrong entry.

Top-level bench
---------------

``tb/cdec_tb.sv`` is written from the interface document. It drives
descriptors and LLR beats with seeded bubbles, takes hard decisions with
seeded back-pressure, compares every beat, ``hd_last`` and status word with the
case files, and runs protocol checks on every handshake
(``tb/cdec_port_checks.sv``). Each run has a watchdog. The runs are selected by
``+test=``:

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``turbo_small``
     - K = 40, 88, 160 and 512, 1 to 6 iterations; the run requires a K = 512
       block with f1 = 31 and f2 = 64
   * - ``turbo_6144``
     - one K = 6144 block at 6 iterations
   * - ``turbo_qpp``
     - legal QPP pairs outside the LTE table, including ones whose h(0)
       reaches K, with both values of f1 mod 4
   * - ``ldpc_all``
     - all twelve codes, 2 to 8 iterations, then N = 1296 rate 2/3 again as a
       noiseless codeword at one iteration and at 5 dB at 3 and 15
       iterations; the run requires every code
   * - ``mixed``
     - both modes back to back in both orders, bubbles, back-pressure, and
       ``hd_ready`` low for 1,000 cycles
   * - ``malformed``
     - one descriptor for each rejection rule, each followed by a good block,
       among them a reserved N with 41 beats and beat counts that are short,
       over or zero; the run requires a rejected block with beats after a
       reserved code, one with a wrong count and one with no beats
   * - ``low_snr``
     - blocks that end with the decode-failure flag set
   * - ``workload``
     - K = 6144 and N = 1944 rate-1/2 blocks back to back; prints
       ``FIGURE turbo_cycles`` and ``FIGURE ldpc_cycles``
   * - ``registers``
     - every register, unmapped addresses, counters after blocks
   * - ``reset_decoder``
     - ``rst_n`` alone in mid-traffic at several offsets, pulses of the
       minimum width just after an open handshake, a decoder-side write and
       read met by ``rst_n`` in each phase of the crossing, a descriptor and a
       decoder-side access in the first cycle after release
   * - ``reset_register``
     - ``reg_rst_n`` alone in the same way, with pulses of the minimum width
       during accesses

The bench was checked against a behavioural stand-in of the block with
twelve deliberate faults (a missing ``hd_last``, ready not closed by reset,
a two-cycle ``reg_ack``, a wrong write count and others); some run caught
each.

Port checks
~~~~~~~~~~~

``tb/cdec_port_checks.sv`` checks every run at the ports. Edges are counted
as in the interface document, from the first edge of the domain's clock that
sees the reset input at its new level.

- ``desc_ready``, ``llr_ready`` and ``hd_valid`` change only in the time step
  of a rising ``clk`` edge, and ``reg_ack`` only in that of a rising
  ``reg_clk`` edge, also when a reset falls or rises between edges.
- A handshake may still be open at edges 1 and 2 after its reset falls. It
  must be closed from edge 3 after the fall to edge 4 after the rise.
- A held output beat does not change until it is taken, and ``hd_last`` and
  ``hd_status`` are zero while ``hd_valid`` is low.
- ``reg_ack`` is high for one cycle and only during an access, and
  ``reg_rdata`` is zero while it is low.
- No decoder-side access is acknowledged from the sixth ``reg_clk`` edge of a
  decoder reset on.

The bench counts transfers at edges 1 and 2 after ``rst_n`` falls like any
other, checking output beats against the case. It then drops the blocks in
progress and starts again with the oldest block whose last output beat has
not been delivered. The ``reset_decoder`` run fails unless some transfer
completes at edge 1 or 2 after a fall. Every reset that the bench drives stays
low for at least the minimum of two cycles of its clock, 2.5 ns for ``rst_n``
and 20 ns for ``reg_rst_n``.

Every descriptor's beat count (bits 55:46) must equal the number of beats
that its block carries in the case files, and a good block's must equal its
code's, or the run stops before it starts.

Register access met by a decoder reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``reset_decoder`` run meets a write of ``DEC_SCRATCH`` and a read of
``DEC_WRITES`` with an ``rst_n`` pulse of 2.5 ns and of 4 ns, falling at three
phases of the crossing. The phases are placed from the latency of an
undisturbed write made just before.

.. list-table::
   :header-rows: 1

   * - phase
     - ``rst_n`` falls
     - accepted outcome
   * - right after the request
     - 0.3 ns after the ``reg_clk`` edge that starts the access
     - performed before or after the reset
   * - mid-way
     - half the latency after that edge
     - performed before or after the reset
   * - just before the acknowledge
     - 0.5 ns plus the pulse width before the edge of the undisturbed
       acknowledge
     - performed before the reset

A write performed before the reset leaves ``DEC_SCRATCH`` and ``DEC_WRITES``
at 0, and one performed after it leaves the value and a count of 1. A read
returns the count before the reset or 0. Every access must be acknowledged
by the 17th ``reg_clk`` edge after the rise, and a failure names the access, the
phase and the pulse width.

Reset, descriptor and bank cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new tests were run on the RTL of commit e76f43c, before the beat count,
the synchronous resets and the bank read hold, and on the RTL of commit
8491ee2, which has all three. The bank model that stops the run on a read and
a write of one word stops every run with a turbo block on e76f43c, so the
first three rows there were run with the earlier bank model.

.. list-table::
   :header-rows: 1

   * - rule
     - runs
     - RTL of e76f43c
     - RTL of 8491ee2
   * - every block takes exactly its beat count, rejected ones too
     - ``malformed``, ``reset_register``
     - fail: "descriptor 2 taken before the LLR beats of block 1", a
       reserved mode with 5 beats taken as none
     - pass
   * - handshake outputs change only at an edge of their own clock, and
       follow the reset edge counts
     - ``reset_decoder``, ``reset_register``
     - fail: "desc_ready changed 0.375 ns after a clk edge", "reg_ack
       changed 0.400 ns after a reg_clk edge"; with that check taken out,
       "high at edge 4 after rst_n rose" and no transfer at edge 1 or 2
       after a fall
     - pass, with 22 edges that carry a transfer at edge 1 or 2 after a
       fall
   * - a register access met by ``rst_n`` completes and is performed once
     - ``reset_decoder``
     - pass with the edge check taken out: all twelve acknowledged, right
       after the request performed after the reset, mid-way and just before
       the acknowledge performed before it
     - pass, the same outcomes
   * - no bank read meets a write of its word
     - every run with a turbo block
     - fail: the bank model stops ``turbo_small`` at 594 ns (bank 3, word
       0) and every other run with a turbo block likewise; ``ldpc_all``
       passes
     - pass

The checks for the access met by ``rst_n`` were seen to fail on two faults
put into a copy of the bench: an acknowledge held back for the mid-way read
("read mid-way, rst_n low for 2.5 ns: not acknowledged by reg_clk edge 17
after rst_n rose") and a repeated write just before the acknowledge
("DEC_SCRATCH 5eed0251 and DEC_WRITES 1").
The case requirements of ``malformed``, ``turbo_small`` and ``ldpc_all``
were seen to fail on altered cases.

Weaknesses
~~~~~~~~~~

- Every decoder-side register is reset by ``rst_n``, so a write that was
  lost leaves the same values as one performed before the reset. Only the
  just-before-the-acknowledge phase, where the write must have been
  performed, separates a loss or a repeat from a correct outcome.
- The phases are placed from the latency at the ports. Where "mid-way"
  falls inside the crossing depends on the design and is not observed.
- The edge rule is checked per simulation time step with zero delays. A
  glitch inside one time step is not seen, and an input that changes within
  a setup or hold time of an edge, which the interface lets act one edge
  later, is not modelled.
- Pulses shorter than the minimum are no longer driven, so nothing checks
  that such a pulse is either missed or acts as a full reset.
- The host drops ``reg_req`` when ``reg_rst_n`` falls, so an access that
  completes at edge 1 or 2 after that fall is never exercised, and
  ``reg_ack`` at those edges is not judged.
- An acknowledge while ``rst_n`` is low is judged only from the sixth
  ``reg_clk`` edge of a decoder reset. Shorter resets rely on the check that
  an access started in reset ends after the release.
- A read and a write of one word are caught only in the 64 x 64 bank model,
  which stops at the first one and judges none of the first eight clock
  edges, and the requirements of ``turbo_small`` and
  ``ldpc_all`` check that the cases hold the codes, not that such a cycle
  arises.

Unit benches
------------

The unit benches in ``tests/unit/`` check single units against the model or
a direct computation: the SISO unit against the model's sub-block half
(every extrinsic and boundary value), the QPP route for every interleaved
bank access of K = 40, 512 and 6144 in both directions, the turbo
controller's banks after every half-iteration, the check lanes and the LDPC
controller bit-exactly for every code, the register block's crossing
under each reset alone, and the input buffer's descriptor check and memory
writes for a stream of good and rejected blocks (every LLR of each good block
at its memory location, and the beats each block takes). ``make unit`` builds
and runs them all under Verilator or Icarus, at two and at four units where
the unit count matters, in about three minutes. They are not part of the sign-off bench.

Assertions
----------

``cdec_ldpc_ctrl`` asserts on every pass that the first APP write comes at
most 12 cycles after the last APP read, that no layer reads before the
previous layer's last write, that no bank sees a read and a write of one word
in a cycle, and that the check-message memories never see a read and a write
in one cycle. ``cdec_siso`` asserts that a new sub-block
starts only after the unit is idle. ``cdec_turbo_ctrl`` asserts that all units
report the same step.

The model of the 64 x 64 macros returns X and stops the run with an error
when a read and a write of one word meet in a cycle, so every bench run and
every unit bench checks that rule on the extrinsic banks and the window
stacks. ``make unit`` shows once that the model stops such a run. The check
starts at the ninth clock edge, because the bench asserts ``rst_n`` before
the first and the reset clears the request registers by the fourth. Sign-off's
gate simulation starts every flop at one, and each bank then sees a read and
a write of word 63 at the first edges; those are not judged.

Mutants
-------

The sign-off mutant run draws 30 mutants over all modules and 20 in control
logic. The bench catches 30 of 30 and 16 of 20, with one more control
mutant proved equivalent (run of 2026-12-20 on commit 848689e). The bank 7
read enable stuck at 1, which survived earlier, is now caught by the turbo
runs, because its extra reads meet write-backs of the same word and the bank
model stops the run. The run on commit 8491ee2, with the reset and
beat-count tests in the bench, gives the same score and the same four
control survivors, and so does the run of ``signoff run --only mutants`` on
commit 821eb9f (30 of 30 and 16 of 20, mutant 92 proved equivalent, 482 s).

The four survivors change nothing at the ports, which was shown by
simulating each next to the unmutated design under every bench run and
comparing every output in every cycle. A better bench test cannot catch
them: the sign-off bench may not reach inside the design, and the mutant
run simulates a flattened netlist in which the RTL's names are gone. Two of
them change state that a check inside the RTL can see, and the own check
``idle-check`` (below) catches both. The other two change nothing that any
later cycle reads.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - mutant
     - what it changes
     - test
   * - 96: turbo tag pipeline without reset (``cdec_turbo_ctrl``)
     - A channel read tag issued just before a reset stays in the four-stage
       tag pipeline for up to three edges of the reset. It can only load the
       held channel words and the stored boundary metrics, and the next
       turbo block loads all of them again before it uses them. That block
       cannot start within four cycles of the release, because it must first
       take its descriptor and LLR beats.
     - ``idle-check``: every tag is zero after each edge in reset, with a
       minimum ``rst_n`` pulse that falls just before a channel read. The
       mutant keeps a tag through the first edge in reset and fails
       (``idle-check-fails``)
   * - 102: unit clock enable held on (``cdec_ctrl``)
     - The unit clocks keep running while the units are idle. Every unit
       register that a later block reads is loaded again or qualified by a
       valid bit, so only the power changes.
     - ``idle-check``: no unit clock edge from 32 idle cycles after a decode
       until the next start. The mutant gives 1,974 edges in 988 idle cycles
       and fails (``idle-check-fails``)
   * - 105: drain counter bit 3 inverted (``cdec_ctrl``)
     - The unit clocks close 8 cycles after a decode ends instead of 16.
       Turbo done waits for every unit to be idle, and LDPC done comes two
       cycles after the last write-back, so the units' last valid bit has
       cleared before done (3 to 7 cycles before, in the three decodes that
       ``idle-check`` runs). No state changes in the cycles that the drain
       adds.
     - None can see it. Only a count of clock edges after done would, and
       that tests the constant, not a rule of the specification.
   * - 100: LDPC fill valid stuck at 1 (``cdec_ldpc_ctrl``)
     - The lanes' update valid stays high between passes, and each lane
       writes the delay-line entry of the pass's last edge in those cycles.
       The message capture also needs the last-edge flag, which is high only
       with a real last edge, since the read column returns to the row's
       first column at the last read. An edge stays at the last-edge entry
       for one cycle only, so the extra writes never meet an edge in flight.
     - None can see it. With the mutant applied to a copy of the RTL, every
       valid lane result, decision change and message capture of the
       ``ldpc_all``, ``mixed``, ``low_snr`` and ``workload`` runs is the same
       as without it.

These are listed, not removed: the design is not changed to kill a mutant.

Own checks
----------

The targets that the sign-off command does not measure are checked by short
scripts of our own. ``make own-checks`` runs all of them on the final
database (``FINAL_DB``, by default ``build/cdec/11_final.odb``), goes on after
a failure and fails if any of them failed. Each script prints its figure and
ends in a PASS or FAIL line with a matching exit status. Each has a
``-fails`` target that runs it once on a bad input and succeeds only if the
script then fails. A missed target fails its script, and the figure is listed
in ``signoff/pending`` under a key without a colon. The databases, the
netlist and the chain file are inputs of these targets and are never rebuilt
by them.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - target
     - what it checks
     - bad input that must fail
     - figure
   * - ``scan-shift``
     - Gate-level shift through all 17 chains of ``build/cdec/11_final.v``
       (``tests/own/cdec_scan_shift_tb.sv``) with the kit's cell models and
       the macro models. ``test_mode`` and ``scan_en`` are 1 and both clocks
       run at 10 ns. Chain lengths come from the chain file of the stitch
       stage. Every ``scan_out`` must return its chain's own pseudo-random
       sequence after the chain's length, inverted once for each stage, for
       at least 96 bits and with no X.
     - chain 3 one flop short in the chain file (``scan-shift-fails``)
     - 17 of 17 chains shift on the stitch netlist of the frozen RTL with
       the chains stitched after the tree (routability-driven build, 1,256
       cycles); with chain 3 one flop short in the chain file that chain
       has 53 wrong bits and one X, and the run fails.
       Earlier, on chains stitched before the tree (16 of 1,141 or 1,142
       flops, 114 on ``reg_clk``; 1,238 cycles), 17 of 17 shifted and the
       short chain gave 49 wrong bits and one X.
   * - ``scan-coverage``
     - Every flop of the final database (``scripts/scan_coverage.tcl``)
       against the chain file: the share on the chains by clock domain, each
       flop off them with its reason, and the SE pin of every clock gate
       traced to ``scan_en``. A flop off the chains passes only as a
       synchronizer first stage, a plain flop whose D cone holds ``rst_n``,
       ``reg_rst_n`` or a flop of the other domain. A chain flop must be a
       scan flop clocked from its chain's domain.
     - chain 5 left out of the chain file (``scan-coverage-fails``)
     - previous final database (commit 9cb27d6): 18,384 of 18,389 flops on
       the 17 chains (99.97%), 18,270 of 18,272 on ``clk`` and 114 of 117
       on ``reg_clk``; off the chains only the five first stages (table
       below); 69 of 69 clock gates take SE from ``scan_en``; passes
       (21 s). Without chain 5, 1,124 scan flops on no chain, and it fails
   * - ``scan-capture``
     - Gate-level load, capture and unload through all 17 chains of the
       final netlist (``tests/own/cdec_scan_capture_tb.sv``) in Icarus on
       the kit's cell models, with ``test_mode`` high and both clocks at
       10 ns. Three patterns are shifted in with ``scan_en`` at 1, each is
       captured by one edge of ``clk``, of ``reg_clk`` or of both with
       ``scan_en`` at 0, and each is shifted out while the next one loads.
       Every flop's loaded state must match its place in the chain file, and
       every unloaded bit the value that the flop at that place captured,
       with no X. No flop may take an edge of the other domain's clock, two
       edges, or an edge with SE high.
     - two neighbours of chain 3 swapped in the chain file
       (``scan-capture-fails``, one pattern)
     - previous final netlist (commit 9cb27d6) with its chain file: 17 of 17
       chains pass, 4,640 shift cycles, 23,290 captures of which 8,326
       change the flop's state, 55,152 unloaded bits compared, none wrong
       or X (36 to 40 minutes, 3.9 GB while Icarus compiles). With the
       swap, chain 3 has 2 bits wrong on load and 2 on unload, and the run
       fails (12 minutes)
   * - ``x-check``
     - Four-state RTL run in Icarus (``tests/own/cdec_x_check_tb.sv``) with
       the macro models and the kit's clock gate. Both resets are asserted
       for four ``reg_clk`` cycles, then the block idles for 400 ``reg_clk``
       cycles (3,200 ``clk`` cycles). ``llr_ready``, ``desc_ready``,
       ``hd_valid``, ``hd_last``, ``hd_status`` and ``reg_ack`` are sampled
       at every falling edge of their clock from the third rising edge in reset
       (where the ports are closed, after the reset synchronizer) and
       must never be X or Z.
     - ``rst_n`` left floating (``x-check-fails``)
     - no unknown sample in 3,199 ``clk`` and 400 ``reg_clk`` cycles;
       with ``rst_n`` floating, 16,125 unknown samples (commit 8f0745b)
   * - ``idle-check``
     - RTL run in Icarus (``tests/own/cdec_idle_check_tb.sv``) of state that
       no port shows, for the mutants 96 and 102. Every channel read tag of
       the turbo controller must be zero after each ``clk`` edge in reset,
       also after a minimum ``rst_n`` pulse that falls in a turbo decode just
       before a channel read. Neither unit clock may have an edge from 32
       idle cycles after a decode until the next start. The run decodes the
       first block of ``turbo_small`` and of ``ldpc_all`` and the turbo block
       again after the pulse, and checks their hard decisions.
     - two copies of the RTL, one without the tags' reset and one with the
       unit clock enable held high (``idle-check-fails``)
     - commit 821eb9f: 3 blocks out, 31 reset edges checked, no unit clock
       edge in 988 idle cycles; passes (10 s). The copies fail with a tag
       left after a reset edge and with 1,974 unit clock edges
   * - ``check-hold``
     - Area of the cells that hold repair inserted (named ``hold*``)
       against the area of all standard cells except taps, end caps, fill
       and decap, under 10%.
     - a limit of 0% (``check-hold-fails``)
     - 1.48% (4,123 buffers, 300.9 um2 of 20,377.2 um2) on the final
       database of commit 9cb27d6 (``runs/2026-12-20-first-signoff.rst``);
       passes. A limit of 0% fails.
   * - ``check-transitions``
     - Slew at every pin and port against 80 ps on clock nets and 160 ps on
       data nets, at the slow and the fast corner, with the functional
       constraints and propagated clocks. A net is a clock net when any pin
       on it is in a clock network, found by the clocks that reach its
       pins. Parasitics are extracted from the routed database with the
       platform's RCX rules, and every driver with a load must have them.
     - a clock limit of 10 ps (``check-transitions-fails``)
     - final database of commit 9cb27d6: at SS 10 clock pins over 80 ps
       (worst 89.8 ps at a macro clock buffer's output) and 16 data pins
       over 160 ps (worst 174.1 ps); fails. FF passes
   * - ``check-clock-layers``
     - Wire length by layer of every net above the leaf buffers: the root
       net of each clock port, and every clock net whose loads are all
       buffers, inverters or clock gates. Wire on any layer but M5 and M6
       counts, vias do not. A wire segment below M5 that lies wholly within
       0.5 um of a pin of its net is taken as part of the via to that pin.
     - M6 as the only allowed layer (``check-clock-layers-fails``)
     - final database of commit 9cb27d6: 380.6 um of 10,594 um off M5 and
       M6 (M2 99.0, M3 207.3, M4 491.8 and M7 2.4 um, less 419.9 um of
       landing jogs) in 149 of 373 nets; fails
   * - ``check-update-insert``
     - Stands in for sign-off's ``rtl`` check on the one register that it
       reports as differing from the RTL (``signoff/pending``). The fan-in
       of the D pin of every ``update_insert`` flip-flop of the check lanes
       is written from the final database back to the registers and ports
       that start it (``scripts/update_insert_cones.tcl``), and evaluated
       for every value of them with ``test_mode`` and ``scan_en`` at 0
       (``scripts/check_update_insert.py``). Each must load 0 while the
       reset synchronizer's ``logic_reset`` is high and otherwise
       ``fill_valid && pass_last_edge == k``, as the second fill stage of
       ``cdec_check_lanes`` does in the RTL. The
       ``pass_last_edge`` bits must come from the layer sequencer's
       ``last_edge`` register, and one register of the LDPC controller must
       stand for ``fill_valid``; any other starting register, a cell type
       without a function in the script, or an unparsed line fails.
     - the fan-in with its first inverter read as a buffer
       (``check-update-insert-fails``)
     - stitched database of the synthesis of commit 88643f0: 18 of 18
       flip-flops (bits 6, 7, 10, 13, 14 and 18 to 21 of each unit) equal
       the RTL in all 256 cases each; passes. With the inverter read as a
       buffer, bit 10 of unit 0 loads 1 where the RTL gives 0, and it fails
   * - ``check-floorplan-final``, ``check-cells-final``
     - The floorplan, scan and routing-layer check and the cell count check
       of the placed database, run on the final database.
     - as on the placed database (``check-floorplan-fails``,
       ``check-cells-fails``)
     - final database of commit 9cb27d6: 154,632 cells without fill
       (listed as pending), every floorplan and scan item passes
   * - ``macro-report``
     - Vias on every M4 supply stripe of every macro, and the hold slack at
       every macro input at FF with the extracted parasitics.
     - none: it gives figures and judges none
     - final database of commit 9cb27d6: every stripe has vias; banks 0,
       1, 4 and 5 and unit 0's stack miss hold by 2.2 to 12.5 ps
   * - ``gating-report``
     - Flops behind a clock gate, by top-level instance of the final
       netlist (``scripts/gating_report.tcl``): each flop's clock is traced
       through buffers and inverters to ``clk`` or ``reg_clk``, noting the
       ICG cells on the way. It prints a table for the run records, and
       fails when it finds no ICG or a clock it cannot trace.
     - the netlist with every ICG replaced by an AND gate
       (``gating-report-fails``)
     - previous final netlist (commit 9cb27d6): 11,162 of 18,389 flops
       (60.7%) behind 69 ICG cells; passes (27 s). Without the ICGs it fails
       with "no clock gate"

Notes on these checks:

- The scan shift runs in Icarus. Verilator 5.046 builds the same netlist
  with the kit's models in about 20 minutes, but its run gave wrong
  ``scan_out`` bits on every chain where Icarus passed, and it cannot show
  an X. Icarus takes 5 to 8 minutes for the 1,238 shift cycles.
- The kit's models have no delays. Behind the clock tree a flop would take
  its neighbour's new value in the same time step, so the bench delays
  every scan flop's output by 20 ps (``tests/own/cdec_scan_flops.sv``).
  Without it the netlist after the clock tree failed on every ``clk``
  chain. Hold in the shift mode is left to the sign-off timing.
- The scan capture takes what each flop must unload from its own D pin at
  its capture edge, or from its loaded state when its clock stayed off (a
  closed clock gate, or a pattern that pulses only the other domain's
  clock). The D pins show what the netlist's own logic makes of the loaded
  state, without the chain wiring or the chain file, so a wrong chain order,
  a broken capture or unload path and a flop clocked from the wrong domain
  all give wrong bits. Whether that logic computes the right function is
  left to the equivalence check. Every flop is wrapped
  (``tests/own/cdec_scan_capture_cells.sv``) with the 20 ps output delay of
  the shift run and a record that reports to the bench by instance name.
- The first scan capture pattern shifts in zeros, which leaves the flops of
  each chain alternately at 0 and 1, so that two neighbours swapped in the
  chain file always fail the load check. Patterns 1 and 2 shift in
  pseudo-random bits and pulse ``reg_clk`` alone and both clocks together;
  pattern 0 pulses ``clk`` alone. All primary inputs take pseudo-random
  values in each capture, with ``test_mode`` high and both resets inactive.
- The kit's macro models return X between reads, which would blind the
  flops behind the macros in the capture. The scan capture therefore uses
  its own macro models, which hold a defined word in every entry and keep
  their read data between reads. The macros are not on the chains.
- ``scan_out`` is tied low in the RTL until the chains are stitched, so the
  four-state run does not cover it. The scan shift counts X on it at gate
  level instead.
- The four-state run also passes with ``reg_rst_n`` floating, because an
  idle ``reg_ack`` clears without a reset. It shows a missing ``rst_n``
  only.
- Hold buffers are found by name. A buffer that hold repair inserted under
  another name would not be counted. The check first matched the whole
  hierarchical name, which missed the buffers placed under a module: it
  counted 1,983 of the 4,184 that repair reported (0.71% in place of 1.50%).
  It now matches the last part of the name.
- The transition check uses the functional constraints. The shift mode has
  the same clock tree, but its slews are not reported separately.
- The transition check first counted 692 unannotated drivers on the final
  database as a failure: 271 dummy clock loads and 10 unread inputs, which
  drive nothing, and tie cells that abut their loads. Drivers without a
  load and tie cells are now counted apart. That branch has not yet been
  seen to fail on a SPEF that lacks a loaded net.
- Until the first routed database, the check judged the nets between tree
  buffers at the data limit, because OpenSTA's ``is_clock`` marks only
  register and gate clock pins.
- The floorplan check finds a synchronizer's first stage as the flop whose
  D cone within the synchronizer holds no other flop. Hold repair once put a
  buffer between the two stages of ``u_regs/u_request_sync``, outside the
  module, and the second stage was then taken for a first stage; the walk
  now passes through buffers.
- The floorplan check counts a chain by following ``scan_in`` to an SI pin
  and on from QN to QN. Once buffers sit between ``scan_in`` and the first
  flop, it finds no chain and only notes that the chains are not stitched;
  the scan shift is then the only check of the chains.

Scan coverage and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the previous final database and netlist (commit 9cb27d6, with the chain
file of its stitch stage) the five flops off the chains are the first stages
of the synchronizers, which sample a foreign signal and stay off by design
(``make scan-coverage``):

.. list-table::
   :header-rows: 1

   * - flop
     - clock
     - D from
   * - ``u_reset_sync/u_sync/first_stage``
     - ``clk``
     - ``rst_n``
   * - ``u_reg_reset_sync/u_sync/first_stage``
     - ``reg_clk``
     - ``reg_rst_n``
   * - ``u_regs/u_request_sync/first_stage``
     - ``clk``
     - ``u_regs/cross_request`` on ``reg_clk``
   * - ``u_regs/u_ack_sync/first_stage``
     - ``reg_clk``
     - ``u_regs/cross_ack`` on ``clk``
   * - ``u_regs/u_decoder_reset_sync/first_stage``
     - ``reg_clk``
     - ``u_reset_sync/logic_reset`` on ``clk``, or ``rst_n`` while
       ``test_mode`` is high

The flops behind a clock gate, by instance (``make gating-report``), are the
two SISO units in full, through the unit gates and the 32 window buffer entry
gates of each, and 208 of the register block's 325 flops. The banks, the
channel memory wrappers, the controllers and the buffers have no gate.

========================  ======  ==========  =======  =====
unit                       flops  behind ICG    share   ICGs
========================  ======  ==========  =======  =====
g_bank[0].u_bank             207           0     0.0%      0
g_bank[1].u_bank             207           0     0.0%      0
g_bank[2].u_bank             207           0     0.0%      0
g_bank[3].u_bank             207           0     0.0%      0
g_bank[4].u_bank             207           0     0.0%      0
g_bank[5].u_bank             207           0     0.0%      0
g_bank[6].u_bank             207           0     0.0%      0
g_bank[7].u_bank             207           0     0.0%      0
g_unit[0].u_siso            5477        5477   100.0%     33
g_unit[1].u_siso            5477        5477   100.0%     33
u_ch0                        523           0     0.0%      0
u_ch1                        523           0     0.0%      0
u_ctrl                        55           0     0.0%      0
u_in_buf                    1180           0     0.0%      0
u_ldpc_ctrl                  818           0     0.0%      0
u_out_buf                    448           0     0.0%      0
u_reg_reset_sync               3           0     0.0%      0
u_regs                       325         208    64.0%      3
u_reset_sync                   3           0     0.0%      0
u_turbo_ctrl                1901           0     0.0%      0
total                      18389       11162    60.7%     69
========================  ======  ==========  =======  =====

Runs so far
^^^^^^^^^^^

On the final database of commit 9cb27d6 ``make own-checks`` passes the scan
shift (17 of 17 chains on the final netlist), the four-state run, the hold
share, the floorplan and the cell count, and fails the transitions and the
clock layers, with the figures above (``runs/2026-12-20-first-signoff.rst``).
Run again on the same database with the extraction's via resistances (commit
3e1a301), it gives the same verdicts and figures: 10 clock and 16 data pins
over their limits at SS, 380.6 um of non-leaf clock wire off M5 and M6, and
the same macro input hold at FF (``runs/2026-12-20-full-signoff.rst``).

Before the first routed database, the checks were run on the latest ones:

- ``scan-shift`` on the netlist of the stitch stage, and on netlists written
  from the database after the clock tree, before and after its repair. All
  17 chains pass in each, in 5 to 7 minutes a run. ``scan-shift-fails``
  fails as it must on the stitch netlist.
- ``x-check`` and ``x-check-fails`` on the RTL.
- ``check-hold`` and ``check-hold-fails`` on the database after the clock
  tree and its repair.
- ``check-transitions`` on the same database with placement estimates in
  place of extracted parasitics, as a trial of the script only. At the slow
  corner the worst clock slew is 81.9 ps (17 pins over 80 ps) and the worst
  data slew 298.7 ps (446 pins over 160 ps). At the fast corner they are
  49.1 ps and 232.2 ps (19 pins over). The estimate leaves 2,062 drivers
  without parasitics, so the script fails on it. These figures are
  estimates and are not results. With a clock limit of 10 ps, 674 clock
  pins are over.
- ``check-clock-layers`` on a placed database with wires added by hand (a
  run on M5 and one on M6, each with a landing jog on M2), which passes, and
  on the same database with M6 alone, which fails. On the database after the
  clock tree it finds 292 nets above the leaf buffers and fails, since none
  is routed yet.
- ``check-floorplan-final`` on the database after the clock tree first
  failed three items (utilization 58.2% against 52% within 5%, CH0 placed
  R0, 66 ``desc_*`` pins off the vertical notch edge), because that branch
  of the check predated the upright CH0 and the descriptor pin span. On the
  frozen RTL's database after the tree, with the current check, every item
  passes (utilization 55.2%).
- Extraction on an unrouted database writes no SPEF and fails, and
  ``check-transitions`` fails with it.
- ``make own-checks`` on the database after the clock tree and its repair,
  with the netlist written from it, runs every check in about 8 minutes and
  fails on ``check-transitions``, ``check-clock-layers`` and
  ``check-floorplan-final`` for the reasons above. The others pass.
