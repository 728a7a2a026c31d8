Verification
============

The design is checked against a bit-exact reference model. The model
(``model/``) implements the arithmetic of the specification in Python, with
the LTE and 802.11 encoders and a seeded AWGN channel, and ``model/gen_cases.py``
writes the bench cases into ``tests/cases/``. Every good block of every case
is checked by the generator to decode to the transmitted bits, so a case that
the model decodes wrongly cannot be written.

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
     - all twelve codes, 2 to 8 iterations; the run requires every code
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
not been delivered. Every reset that the bench drives stays low for at least
the minimum of two cycles of its clock, 2.5 ns for ``rst_n`` and 20 ns for
``reg_rst_n``.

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
stacks. ``make unit`` shows once that the model stops such a run.

Mutants
-------

The sign-off mutant run draws 30 mutants over all modules and 20 in control
logic. The bench catches 29 of 30 and 16 of 20 (run of 2026-12-20 on commit
1e19b97 with the ``turbo_qpp`` run). The five survivors change nothing at the
ports, which was shown by simulating each next to the unmutated design under
every bench run and comparing every output in every cycle:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port-level test sees it
   * - bank 7 read enable stuck at 1
     - extra reads while idle; every reader uses the data three cycles after
       its own request
   * - turbo tag pipeline without reset
     - after a reset of two or three edges a stale tag can remain for a
       cycle, but it only loads registers that the next turbo block reloads
       before any block can start
   * - unit 0 LDPC fill valid stuck at 1
     - it writes delay-line entries that no write-back reads; the message
       capture also needs the real last edge
   * - unit clock-gate enable held on
     - power only: every unit register that matters is qualified by a valid
       bit
   * - drain counter bit 3 inverted
     - the unit clock closes 8 cycles after done instead of 16, with nothing
       in flight by then; power only

These are listed, not removed: the design is not changed to kill a mutant.
