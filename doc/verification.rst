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
     - K = 40, 88, 160 and 512, 1 to 6 iterations
   * - ``turbo_6144``
     - one K = 6144 block at 6 iterations
   * - ``turbo_qpp``
     - legal QPP pairs outside the LTE table, including ones whose h(0)
       reaches K, with both values of f1 mod 4
   * - ``ldpc_all``
     - all twelve codes, 2 to 8 iterations
   * - ``mixed``
     - both modes back to back in both orders, bubbles, back-pressure, and
       ``hd_ready`` low for 1,000 cycles
   * - ``malformed``
     - one descriptor for each rejection rule, each followed by a good block,
       among them a reserved N with 41 beats and beat counts that are short,
       over or zero
   * - ``low_snr``
     - blocks that end with the decode-failure flag set
   * - ``workload``
     - K = 6144 and N = 1944 rate-1/2 blocks back to back; prints
       ``FIGURE turbo_cycles`` and ``FIGURE ldpc_cycles``
   * - ``registers``
     - every register, unmapped addresses, counters after blocks
   * - ``reset_decoder``
     - ``rst_n`` alone in mid-traffic at several offsets, a descriptor and a
       decoder-side access in the first cycle after release
   * - ``reset_register``
     - ``reg_rst_n`` alone in the same way

The bench was checked against a behavioural stand-in of the block with
twelve deliberate faults (a missing ``hd_last``, ready not closed by reset,
a two-cycle ``reg_ack``, a wrong write count and others); some run caught
each.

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
previous layer's last write, and that the check-message memories never see a
read and a write in one cycle. ``cdec_siso`` asserts that a new sub-block
starts only after the unit is idle. ``cdec_turbo_ctrl`` asserts that all units
report the same step.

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
