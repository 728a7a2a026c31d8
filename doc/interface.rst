SABINE-CDEC interface
=====================

SABINE-CDEC takes one coded block at a time from the demapper: a 64-bit
descriptor, then the block's channel LLRs as 192-bit beats. It decodes the
block and returns the hard decisions as 64-bit beats, the last of which
carries a 16-bit status word. A register port on its own clock gives counters
and a scratch register on each side of the clock crossing.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - decoder clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     -
     - decoder reset, active low, asynchronous to ``clk``
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register-port reset, active low, asynchronous to ``reg_clk``
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - ``clk``
     - descriptor handshake
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - block descriptor
   * - ``llr_valid``, ``llr_ready``
     - in, out
     - 1, 1
     - ``clk``
     - LLR handshake
   * - ``llr_data``
     - in
     - 192
     - ``clk``
     - 32 channel LLRs of 6 bits, two's complement
   * - ``hd_valid``, ``hd_ready``
     - out, in
     - 1, 1
     - ``clk``
     - hard-decision handshake
   * - ``hd_data``
     - out
     - 64
     - ``clk``
     - 64 hard decisions
   * - ``hd_last``
     - out
     - 1
     - ``clk``
     - last beat of a block
   * - ``hd_status``
     - out
     - 16
     - ``clk``
     - status word, valid with ``hd_last``, zero otherwise
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``reg_clk``
     - register request and acknowledge
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - ``reg_clk``
     - write and read data; ``reg_rdata`` is zero when ``reg_ack`` is low
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - chains 0 to 15 in the ``clk`` domain, chain 16 in the ``reg_clk`` domain

Streams
-------

The three streams use the same valid/ready handshake. A beat transfers at a
rising edge of ``clk`` where valid and ready are both high. Valid never
depends on ready, and once valid is high the beat is held until it transfers.
Ready may fall and rise in any cycle. Bubbles (valid low) are allowed between
any two beats.

A block is one descriptor followed by its LLR beats, as many as the
descriptor's beat count gives. ``llr_ready`` stays low until a descriptor has
been taken, so an LLR beat that arrives first waits.
``desc_ready`` rises again after the last LLR beat of the block has been
taken, so the next descriptor may be taken while the block decodes;
``desc_ready`` is still low at the edge after the block's last LLR beat. No
output beat of a block transfers before its last LLR beat.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 1:0
     - mode
     - 0 turbo, 1 LDPC, 2 and 3 reserved
   * - 5:2
     - iterations
     - 1 to 15
   * - 13:6
     - tag
     - returned in the status word
   * - 26:14
     - K, turbo
     - an LTE block size, 40 to 6144
   * - 15:14
     - N, LDPC
     - 0 for 648, 1 for 1296, 2 for 1944, 3 reserved
   * - 17:16
     - rate, LDPC
     - 0 for 1/2, 1 for 2/3, 2 for 3/4, 3 for 5/6
   * - 35:27
     - f1, turbo
     - QPP coefficient, odd, below K
   * - 45:36
     - f2, turbo
     - QPP coefficient, even, below K
   * - 55:46
     - beats
     - number of LLR beats that follow, 0 to 1023
   * - 63:56
     - reserved
     - ignored

A descriptor is rejected when any of these holds:

- its mode is reserved, or its iteration count is zero
- its beat count differs from the count that its code needs (see LLR beats)
- in turbo mode, K is not one of the 188 LTE sizes (40 to 512 in steps of 8,
  528 to 1024 in steps of 16, 1056 to 2048 in steps of 32, 2112 to 6144 in
  steps of 64), f1 is even or not below K, or f2 is odd or not below K
- in LDPC mode, N is reserved

After every descriptor the block takes exactly the number of LLR beats that
its beat count gives, whether the descriptor is accepted or not. The LLR port
has no last-beat marker, so this count is what keeps the stream aligned after
a bad descriptor. A rejected block is not decoded. Its beats, if any, are taken
and dropped, and it then completes with one output beat of zero hard
decisions, ``hd_last`` set and the descriptor-error flag set.

The block does not check that f1 and f2 form a permutation. A pair that does
not gives wrong hard decisions but completes normally.

LLR beats
~~~~~~~~~

LLR number i of a block is in beat i/32, at bits 6(i mod 32)+5 to 6(i mod 32).
Bits of the last beat beyond the block's LLRs are ignored. A positive LLR
favours a 0 bit.

.. list-table::
   :header-rows: 1

   * - mode
     - LLR order
     - count
     - beats
   * - turbo
     - x(k), z(k), z'(k) for k = 0 to K-1, then x(K), z(K), x(K+1), z(K+1),
       x(K+2), z(K+2), then x'(K), z'(K), x'(K+1), z'(K+1), x'(K+2), z'(K+2)
     - 3K + 12
     - ceil((3K + 12)/32), 577 at K = 6144
   * - LDPC
     - codeword bits 0 to N-1
     - N
     - ceil(N/32), that is 21, 41 and 61

Here x is the systematic bit, z the first encoder's parity, z' the second
encoder's parity, and x' the second encoder's systematic tail. The tail follows
the LTE trellis termination of each constituent encoder.

Hard-decision beats
~~~~~~~~~~~~~~~~~~~

Hard decision j of a block is bit j mod 64 of beat j/64. A block returns K
decisions in turbo mode and the N x R information bits (codeword bits 0 to
N x R - 1) in LDPC mode. Unused bits of the last beat are zero. ``hd_last`` is
high on the last beat, and ``hd_status`` is valid on that beat and zero on
the others. ``hd_last`` and ``hd_status`` are zero whenever ``hd_valid`` is
low.

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag from the descriptor
   * - 9:8
     - mode from the descriptor
   * - 13:10
     - iterations run, equal to the descriptor's count, 0 for a rejected block
   * - 14
     - decode failure: in LDPC mode, some a-posteriori sign changed during the
       last iteration; in turbo mode, some hard decision of the last
       half-iteration differs from the sign of its input (systematic plus
       first extrinsic)
   * - 15
     - descriptor error

Blocks leave in the order their descriptors arrived. The decoder works on one
block at a time. The loading of a turbo block into the channel memories
overlaps the previous block's output. An LDPC block's load, and the first
half-iteration of a turbo block, wait until the previous block's last beat
has been taken.

Register port
-------------

An access starts at a rising edge of ``reg_clk`` where ``reg_req`` is high
and ``reg_ack`` is low. The host holds ``reg_req``, ``reg_we``, ``reg_addr``
and ``reg_wdata`` from then until the access completes. The block raises
``reg_ack`` for exactly one cycle, with ``reg_rdata`` valid in that cycle.
The access completes at the edge where ``reg_req`` and ``reg_ack`` are both
high. The host may keep ``reg_req`` high after that edge to start the next
access, since ``reg_ack`` is low in the following cycle.

Registers at 0x0000 to 0x00FF are in the ``reg_clk`` domain and answer
within two cycles. Registers at 0x0100 to 0x01FF are in the ``clk`` domain
and are reached through a four-phase level handshake, so they answer within
16 ``reg_clk`` cycles while neither domain is in reset. Both bounds are
counted from the edge where the access starts to the edge where it
completes. Addresses from 0x0200 up are unmapped and answer within two
cycles. Reads of unmapped addresses return zero, writes to them and to
read-only registers are dropped, and every access is acknowledged. Counters
are 32 bits and wrap.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - ``reg_clk``
     - RO
     - 0x43444543
     - block identifier
   * - 0x0004
     - ``SCRATCH``
     - ``reg_clk``
     - RW
     - 0
     - scratch register
   * - 0x0100
     - ``DEC_SCRATCH``
     - ``clk``
     - RW
     - 0
     - scratch register behind the crossing
   * - 0x0104
     - ``DEC_WRITES``
     - ``clk``
     - RO
     - 0
     - writes performed to addresses 0x0100 to 0x01FF, dropped ones
       included
   * - 0x0108
     - ``BLOCKS``
     - ``clk``
     - RO
     - 0
     - blocks whose last beat has been taken
   * - 0x010C
     - ``FAILURES``
     - ``clk``
     - RO
     - 0
     - blocks returned with the decode-failure flag
   * - 0x0110
     - ``ERRORS``
     - ``clk``
     - RO
     - 0
     - blocks returned with the descriptor-error flag
   * - 0x0114
     - ``LAST_STATUS``
     - ``clk``
     - RO
     - 0
     - status word of the last block returned, in bits 15:0

Where requests meet
-------------------

- A counter that counts in the same cycle in which a decoder-side read samples
  it returns the value before the count.
- Only one register access is in progress at a time, so register accesses
  never meet each other.
- ``BLOCKS``, ``FAILURES``, ``ERRORS`` and ``LAST_STATUS`` change at the edge
  where the last beat of a block transfers.

Resets
------

Each reset input is active low and is sampled by its own clock at both
assertion and release, so every handshake output changes only at an edge of
its own clock. A reset must stay low for at least two cycles of its clock:
2.5 ns for ``rst_n`` and 20 ns for ``reg_rst_n``. A shorter pulse may be
missed, and if it is seen it acts as a full reset of its domain. While
``test_mode`` is high, both synchronizers are bypassed.

At power-up both resets are low, and ``rst_n`` stays low for at least five
``reg_clk`` cycles, so that the register domain is reset before the decoder
domain leaves reset. The decoder side acts on the level of the register
side's request, whose flip-flops hold their power-up values until the
register domain's own reset clears them.

Edges are counted on the domain's own clock from the first edge at which the
reset input is at its new level. Where the input changes within one
flip-flop setup or hold time of an edge, every event below may come one edge
later.

.. list-table::
   :header-rows: 1

   * - reset
     - transfers still complete
     - handshake outputs low
     - earliest transfer after the rise
   * - ``rst_n``
     - at edges 1 and 2 after it falls
     - from edge 3 after it falls to edge 4 after it rises
     - edge 5
   * - ``reg_rst_n``
     - at edges 1 and 2 after it falls
     - from edge 3 after it falls to edge 4 after it rises
     - edge 6 (a request is taken at edge 4)

The handshake outputs are ``desc_ready``, ``llr_ready`` and ``hd_valid``, and
``reg_ack`` in the register domain. From edge 3 after the fall to edge 3
after the rise the block also ignores ``desc_valid``, ``llr_valid`` and
``hd_ready`` (``reg_req``), so no port accepts a transfer while the logic
behind it is in reset.

``rst_n`` alone resets the decoder domain. Any block in progress is dropped,
partly taken beats included, and every decoder-side register returns to its
reset value. Beats that transfer at edges 1 and 2 after the fall belong to
the blocks in progress and are dropped with them. An output beat that
transfers there has been delivered. The demapper starts again with the
oldest block whose last output beat has not been delivered. The register
domain keeps running. A decoder-side access in progress when ``rst_n``
falls is performed exactly once. If the decoder side performs it at or
before edge 3 after the fall, it is acknowledged, possibly while ``rst_n``
is still low, and the reset then returns its register to the reset value.
Otherwise it is held with ``reg_ack`` low and performed after the decoder
domain has left reset, on the reset register values. An access started
while the decoder domain is in reset is held in the same way. No decoder
reset, in any phase of an access, leaves ``reg_ack`` low for ever: the
access completes within 17 ``reg_clk`` cycles after ``rst_n`` rises.

``reg_rst_n`` alone resets the register domain. ``SCRATCH`` returns to 0. An
access that completes at edge 1 or 2 after the fall has been performed, and
the reset then returns ``SCRATCH`` to 0 if the access wrote it. Any other
access in progress is abandoned: a decoder-side write is then performed once
or not at all, depending on how far it had crossed, and is never repeated.
The decoder domain and its registers keep running. A request that is high
while the register domain is in reset is taken at edge 4 after
``reg_rst_n`` rises. A request still high then is a new access, so a
decoder-side write that the host holds through the reset can be performed
twice.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional use. In scan shift both are
1 and both clocks run at 10 ns. Chains 0 to 15 hold the ``clk`` domain's flops
and chain 16 the ``reg_clk`` domain's. Each chain inverts, since the scan
flip-flops have only an inverted output. Synchronizer first stages are on no
chain.
