SABINE-CDEC specification
=========================

SABINE-CDEC is the channel decoder slice of an automotive telematics
baseband. It decodes LTE turbo blocks (K up to 6144, QPP interleaver) by
radix-4 max-log-MAP over sliding windows, and 802.11 LDPC codewords (N = 648,
1296 and 1944, rates 1/2 to 5/6) by layered max-log-MAP over single-parity-check
trellises, which is min-sum. Four SISO units share eight extrinsic banks
through a 27-lane shift network. The block runs at 800 MHz in ASAP7 and is
closed flat as the level ``cdec``. Ports, formats and registers are in the
SABINE-CDEC interface document; this document gives the arithmetic, the
architecture and the physical plan.

Numbers
-------

All values are two's complement. ``sat(x, n)`` clamps x to the symmetric range
-(2^(n-1) - 1) to 2^(n-1) - 1. A positive LLR favours a 0 bit, and a hard
decision is 1 exactly when its LLR is negative (zero decides 0).

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - range
   * - channel LLR
     - 6
     - -32 to 31, as received
   * - turbo bank value (systematic plus extrinsic, or extrinsic)
     - 5
     - sat 5: -15 to 15
   * - turbo state metric
     - 12
     - modulo 4096
   * - stored state metric (window stack, boundary values)
     - 8
     - sat 8 of the metric minus state 0's
   * - LDPC a-posteriori LLR (APP)
     - 7
     - sat 7: -63 to 63
   * - LDPC check message magnitude
     - 4
     - 0 to 15

Turbo decoding
--------------

Trellis
~~~~~~~

Each constituent encoder is the LTE recursive code with feedback 1 + D^2 +
D^3 and parity 1 + D + D^3. The state is s = 4 s1 + 2 s2 + s3, where s1 is the
most recent register bit. For input u the register input is a = u xor s2 xor
s3, the parity is p = a xor s1 xor s3, and the next state is (a, s1, s2). A
termination step takes u = s2 xor s3, so that a = 0.

The branch metric of one trellis step from state s with input u is
``g(s, u) = [u = 0] Lu + [p = 0] Lp``, where Lu is the systematic input
(systematic LLR plus a-priori) and Lp the parity LLR. A radix-4 step m covers
bits 2m and 2m+1. Its metric from state s for inputs (u0, u1) is
``G(s, u0, u1) = g(s, u0) + g(s', u1)`` through the intermediate state s'. The
parity-only part, ``P(s, u0, u1)``, leaves out both ``[u = 0] Lu`` terms.

Recursions
~~~~~~~~~~

State metrics are 12-bit and wrap. ``max(a, b)`` takes a when (a - b) mod 4096
is below 2048, otherwise b. The forward recursion is

``A(m+1, t) = max over (s, u0, u1) leading to t of A(m, s) + G(s, u0, u1)``

and the backward recursion is

``B(m, s) = max over (u0, u1) of B(m+1, next(s, u0, u1)) + G(s, u0, u1)``.

The spread of the metrics of one step stays below 2048 for every input, so
the wrapping compare gives the true maximum. No normalization sits in the
loop. A stored metric is ``sat(M(s) - M(0), 8)`` for each state s.

Extrinsic
~~~~~~~~~

For step m, with ``a(s)`` the stored forward metric of step m read back from
the window stack, and B the live backward metric of step m+1:

``S(u0, u1) = max over s of a(s) + P(s, u0, u1) + B(m+1, next(s, u0, u1))``

``E0 = max(S(0,0) + Lu1, S(0,1)) - max(S(1,0) + Lu1, S(1,1))``

``E1 = max(S(0,0) + Lu0, S(1,0)) - max(S(0,1) + Lu0, S(1,1))``

E0 and E1 are the extrinsic values of bits 2m and 2m+1, as 12-bit signed
differences.

Sub-blocks and windows
~~~~~~~~~~~~~~~~~~~~~~

With U SISO units, unit u decodes bits u L to (u+1) L - 1 of the half-iteration's
order, L = K/U, that is radix-4 steps 0 to L/2 - 1 of its sub-block. The steps
form windows of 32; the last window of a sub-block may be shorter. A unit runs
the forward recursion of window w+1 while it runs the backward recursion and
the extrinsic of window w.

Initial metrics, for each half-iteration separately (natural and
interleaved have their own boundary store):

- Forward, step 0 of unit 0: 0 for state 0 and -128 for the others.
- Forward, step 0 of unit u > 0: on the first run of the half, 0 for every
  state; later, the stored metric of unit u-1's forward recursion at the end
  of its sub-block in the previous run of the same half.
- The forward metric runs on unchanged from window to window inside a unit.
- Backward, end of the last window of unit U-1: the termination metric
  ``T(s)``, the sum of the three termination steps' branch metrics from s,
  each ``[u = 0] Lx + [p = 0] Lz`` with the tail LLRs of that encoder. It is
  not saturated.
- Backward, end of any other window: on the first run of the half, 0 for
  every state; later, the stored backward metric at the first step of the
  window that follows (in the same unit, or step 0 of unit u+1) from the
  previous run of the same half.

Half-iterations
~~~~~~~~~~~~~~~

The QPP interleaver is ``pi(i) = (f1 i + f2 i^2) mod K``. The interleaved
sequence's bit i is the natural sequence's bit pi(i). Each bank slot holds a
5-bit value V(k) for natural position k.

- Natural half: Lu(k) = x(k) + V(k), Lp(k) = z(k). In the first iteration
  V is taken as 0. The unit writes ``V(k) = sat(x(k) + E(k), 5)``.
- Interleaved half: for interleaved bit i, Lu = V(pi(i)), Lp = z'(i). The
  unit writes ``V(pi(i)) = sat(E, 5)``.
- The last half (interleaved, last iteration) writes the hard decision
  ``V(pi(i)) + E < 0`` into bit 0 of the slot, the other bits 0. The
  decode-failure flag is set when any such decision differs from
  ``V(pi(i)) < 0``.

An iteration is a natural half followed by an interleaved half. The
descriptor's iteration count is always run in full.

LDPC decoding
-------------

The twelve codes are those of IEEE Std 802.11-2012, Annex F, with Z = 27, 54
and 81. Each base-matrix row is a layer; its entries are a column block c
and a shift s. Row r of a layer (0 to Z-1) meets codeword bit c Z + ((r + s)
mod Z) of each of its column blocks. Column blocks of a row are taken in
ascending order.

The APP LLRs start as the channel LLRs. Check messages start at zero, so the
first iteration reads no old message. For each iteration, layer by layer in
row order, and for every row of the layer:

1. For each edge e: ``t(e) = sat(APP - old(e), 7)``.
2. ``m1`` is the least ``min(|t(e)|, 15)``, ``x`` the first edge that has it,
   and ``m2`` the least over the other edges. The sign product is the XOR of
   the signs (t < 0) of all edges.
3. For each edge: ``new(e)`` has magnitude m2 if e = x, else m1, and is
   negative when the sign product XOR the sign of t(e) is 1.
4. ``APP = sat(t(e) + new(e), 7)``, and the compressed message (m1, m2, x,
   signs) is stored as the row's old message.

The rows of one layer touch disjoint bits, so their order within the layer does
not change the result. Message magnitudes are held to 15 while APP values
reach 63. With magnitudes up to 31, an APP that saturates loses its excess,
a later smaller message then pulls it back, and rate-1/2 codewords that had
converged diverged again after five iterations in the reference model. After the last iteration the hard decisions are the
signs of the APP LLRs of bits 0 to N R - 1. The decode-failure flag is set when
any APP write of the last iteration changes the sign of that bit.

Architecture
------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - SISO unit (4)
     - ``cdec_siso``
     - turbo: branch metrics, 8 forward and 8 backward radix-4 ACS lanes,
       extrinsic, window input buffer and window stack; LDPC: 8 check lanes
       (``cdec_check_lanes``), one row each
   * - shift network
     - ``cdec_shift_net``
     - 27-lane cyclic rotation between the banks and the check lanes, both
       directions
   * - QPP route
     - ``cdec_qpp_route``
     - the even and odd 4-way permuters with rotation and reversal, both
       directions, and slot selection in the banks
   * - QPP address generators
     - ``cdec_qpp``
     - forward and backward stride-2 pairs shared by all units
   * - turbo control
     - ``cdec_turbo_ctrl``
     - half-iterations, windows, channel-memory reads, boundary store,
       termination metrics
   * - layer sequencer
     - ``cdec_layer_seq``
     - the twelve base matrices as constant tables, edges and passes
   * - LDPC control
     - ``cdec_ldpc_ctrl``
     - pass pipeline, check-message words, layer barrier
   * - block control
     - ``cdec_ctrl``
     - load, decode and output sequencing, memory ownership, counters
   * - input buffer
     - ``cdec_in_buf``
     - descriptor register and check, beat count, LLR packing into memory
       words, tail LLRs
   * - output buffer
     - ``cdec_out_buf``
     - hard-decision packing into beats, status word
   * - register block
     - ``cdec_regs``
     - register port, four-phase crossing, decoder-side registers
   * - wrappers
     - ``cdec_sram_256x256``, ``cdec_rf_64x64``, ``cdec_clock_gate``,
       ``cdec_sync``, ``cdec_reset_sync``
     - macros with input and output registers, clock gates on ICG cells,
       synchronizers

Memories
~~~~~~~~

Every memory wrapper registers its inputs and its read data. A request
presented in cycle t reads the array at the end of cycle t+1 and its data is
at the wrapper output from cycle t+3 until the next read returns. A write
presented in cycle t is visible to a read presented in cycle t+1.

A read and a write of one word of a 64 x 64 macro must never be presented in
the same cycle, because the macro does not define the read data then, even
when the write mask leaves the word being read untouched. The simulation
model returns X for such a read and stops the run with an error, from the
ninth clock edge on. Until the reset has cleared them, by the fourth edge, the
request registers hold their power-up values, and a collision can only spoil
words that no block has written yet. The turbo
control holds its read when the extrinsic banks would see it, and the LDPC
schedule cannot produce it (see the pipeline sections below). The window
stacks cannot see it either, since the backward pass reads one half of a
stack while the forward recursion writes the other.

.. list-table::
   :header-rows: 1

   * - memory
     - turbo use
     - LDPC use
   * - CH0, CH1 (256 x 256, single port)
     - channel LLRs: one word holds 7 radix-4 steps of one unit, as 14 groups
       (x, z, z') of 18 bits, step 0's bit 0 lowest. Unit u is in CH
       floor(2u/U) at word (u mod (U/2)) 110 + g for its step group g.
       Words 220 and up hold the boundary metrics, four 64-bit values a
       word, written whole (see Boundary store).
     - compressed check messages: each row 35 bits (m1 4, m2 4, x 5, signs
       22), six rows a word
   * - B0 to B7 (64 x 64, 1R1W, bit write mask)
     - bank 2q + (k mod 2) holds positions k of quarter q = floor(4k/K):
       slot j mod 12 of word floor(j/12), j = (k mod K/4)/2, each slot 5 bits
       at bits 5 slot + 4 to 5 slot. With four units a quarter is a
       sub-block; with two, a sub-block spans two quarters, and the two
       units, at one offset, still meet distinct banks
     - APP LLRs: group g (bits 9g to 9g+8) of column block c is in bank g
       (g < 8) or bank 4 (g = 8), word 2c + floor(g/8), slot i at bits 7i + 6
       to 7i; any 27 cyclically consecutive bits of a column block then lie
       in distinct banks
   * - S0 to S3 (64 x 64, 1R1W)
     - window stack of each unit: 8 stored forward metrics a word, state 0 in
       bits 7:0, two 32-word halves used in turn
     - unused

Input buffer
~~~~~~~~~~~~

The input buffer registers a descriptor when it is taken and checks it in
the next cycle. The check loads a beat counter from the descriptor's beat
count, for an accepted and a rejected block alike, and ``llr_ready`` is high
only while the counter is not zero. An accepted block asks the block control
for its memories and writes its beats as they arrive. A rejected block takes
its beats at the same rate and drops them, then hands its error outcome to
the block control. A fault in one descriptor therefore never shifts the LLRs
of the blocks that follow it. Accepting a block needs its beat count to equal
its code's, so a count that is wrong for a good code is caught as a
descriptor error rather than ending the load early or late.

Turbo pipeline and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All units run the same step in the same cycle. Because pi(u L + j) mod L =
pi(j) mod L, the four accesses of a cycle use one word and slot in each of
four banks, and the sub-block of unit u is (floor(pi(j)/L) + u f1) mod 4, a
rotation that is reversed when f1 mod 4 = 3. One forward generator pair gives
the read positions 2t and 2t+1, and one backward pair the write-back positions
of the previous window, each stepping by two with pi(x+2) = pi(x) + h(x),
h(x+2) = h(x) + 8 f2 and h(0) = 2 f1 + 4 f2, all mod K. The bank of parity
alternates, so even positions are always in banks 0, 2, 4, 6 and odd ones in
1, 3, 5, 7. With two units each step needs two banks of each parity, those
of its own quarter and of the quarter two on, and only those are read.

The write-back of a window runs while the reads of the next windows go on,
and in the interleaved half a read can meet a write of the same word in a
bank that it needs (for K = 512, f1 = 31, f2 = 64 in four steps of every
interleaved half). The turbo control therefore compares, for each bank that
the step at the read stage needs, its read word with the word that the bank
writes in that cycle. The compare is made a cycle ahead, on the next
cycle's read and write words, so that the hold comes from a flop before it
gates the read enables and the stream. While one matches, the step holds:

- the read is not presented, and the step counter, the forward generator
  pair and the two stages up to the read keep their values;
- the stages behind the read pass on a gap, so channel words and bank data
  keep their fixed latency, and the units see ``step_valid`` low for a cycle;
- the write-back is not held, so it leaves the word and the read goes ahead
  in a later cycle.

A unit takes a gap in the step stream as a pause of its forward recursion,
through the step enable that the ACS lanes already have, and its backward
pass and extrinsic output do not depend on the input timing. The ACS loop is
unchanged. Each hold costs one cycle. The bench and the turbo control's
unit bench measure these holds:

.. list-table::
   :header-rows: 1

   * - block
     - units
     - hold cycles
   * - K = 6144, f1 = 263, f2 = 480, 6 iterations
     - 2
     - 0
   * - K = 6144, f1 = 263, f2 = 480, 6 iterations
     - 4
     - 48 (8 each interleaved half)
   * - K = 512, f1 = 31, f2 = 64
     - 2
     - 4 each interleaved half
   * - K = 512, f1 = 31, f2 = 64
     - 4
     - 0

Boundary store
~~~~~~~~~~~~~~

The stored backward metrics of the window starts and the forward metrics at
the sub-block ends go into the channel memories as whole words, so no word is
read, modified and written. Half h is 0 for natural and 1 for interleaved.
Backward group b is in CH (b mod 2) at word 220 + 13h + floor(b/2). With four
units, b is the window and slot u is unit u; with two, b = floor(w/2) and the
slot is 2(w mod 2) + u. The forward metrics of half h are in CH0 word 232 +
13h, slot u for unit u. At the start of each later run of a half, its forward
word and backward group 0 are read back and held until needed.

Schedule
~~~~~~~~

A half-iteration takes one window of fill and then one window per window of
the sub-block, plus the drain of the pipeline and any read holds. At K = 6144
that is 25 x 32 + about 16 = 816 cycles, and six iterations take about 9,800
cycles, or 48 more with the read holds of four units.

LDPC pipeline and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane l of unit u takes row 8u + l of a pass when that is below 27 (9 with two
units). A layer of Z rows runs as Z/27 passes (Z/9 with two units). A pass
reads one column block a cycle, d_c cycles in all, through the rotation into
the lanes. Each lane forms t(e), keeps it in a delay line of its own, and
tracks m1, m2, x and the signs. After the last edge the lane writes back one
edge a cycle, through the reverse rotation, with the bank write mask set to
the pass's own slots, so that two passes that share a group word never
overwrite each other. Passes of one layer follow each other without a gap.
The next layer's first read waits until the layer's last write has been
presented. The first write of a pass comes 10 cycles after its last read,
within the 12 that the plan allows:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - bank read, to the wrapper output
     - 3
   * - bank select
     - 1
   * - rotation into the lanes
     - 1
   * - subtract old message
     - 1
   * - minimum of the last edge
     - 1
   * - first new message
     - 1
   * - APP add
     - 1
   * - rotation back, to the bank-edge register
     - 1
   * - total
     - 10

No APP read ever meets a write of the same bank word, so LDPC mode needs no
read hold. Both would have to address one column block, which means the same
edge of the layer's rows. Pass q writes edge e d_c + 9 cycles after it read
it, and pass q + k reads edge e k d_c cycles after pass q, so the two meet
only if (k - 1) d_c = 9. The 802.11 rows have 7, 8, 11, 14, 15, 19, 20, 21 or
22 edges, and the layer barrier keeps one layer's writes ahead of the next
layer's reads. Note that this rests on the 10-cycle write-back above and
must be checked again if that changes.

Assertions in ``cdec_ldpc_ctrl`` check on every pass that the first write
comes at most 12 cycles after the last read, that no layer reads before the
previous layer's last write, that no bank sees a read and a write of one word
in a cycle, and that the check-message memories never see a read and a write
in one cycle. A layer takes passes x d_c + d_c + 9 cycles.
At N = 1944 rate 1/2 (12 layers, 86 edges) an iteration with four units
(3 passes a layer) is 452 cycles, and eight iterations decode in 3,621
cycles; with two units (9 passes a layer) they take 7,749.

Check-message words
~~~~~~~~~~~~~~~~~~~

A row's compressed message is 35 bits: m1 in bits 3:0, m2 in 7:4, x in 12:8
and the signs in 34:13, edge 0's sign in bit 13. Slot i of a word holds
bits 35i + 34 to 35i, and bits 255 to 210 are zero. CH0 holds rows 0 to 15
of a pass in three words and CH1 rows 16 to 26 in two (with two units, rows
0 to 7 and row 8). Pass q of an iteration uses word 4q + w (2q + w with two
units). Reads for the next pass are made in cycles 4 to 6 of a pass and
writes in cycles 2 to 4 of the drain, which never meet since every row has
at least 7 edges. The first iteration reads no message and the last writes
none.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - block
     - load
     - decode
     - output
     - cycles a block
     - target
   * - turbo, K = 6144, 6 iterations
     - 577 beats
     - about 9,800
     - 96 beats, hidden behind the next load
     - about 10,400
     - 11,000
   * - LDPC, N = 1944, rate 1/2, 8 iterations
     - 61 beats
     - 3,621
     - 16 beats
     - about 4,000
     - 4,500

Cycles a block are counted between the last output beats of consecutive
blocks of a back-to-back stream. With two units a pass holds nine rows, and
the figures come to about 19,600 and 7,900 cycles against targets scaled to
22,000 and 9,000. The turbo
figures include the read holds of the extrinsic banks, 48 cycles a block with
four units and none with two. The design runs
with two units (see the floorplan and size sections).

Clocks and resets
-----------------

``clk`` (1.25 ns) clocks everything but the register block's port side, which
runs on ``reg_clk`` (10 ns, asynchronous). Clock gates (``cdec_clock_gate``,
ICG cells with ``scan_en`` as the test enable) sit at each unit, each window
buffer entry and each register bank with an enable. Each gate ORs its
domain's logic reset into its enable, so that every flop sees clock edges
during reset.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

The block synchronizes both the assertion and the release of each reset in
its own domain (``cdec_reset_sync``). A port output then changes only at an edge of
its own clock, also when one domain is reset alone, and a neighbour never
sees a handshake fall inside its sampling window. The synchronizer is three
plain flops with no asynchronous input:

.. list-table::
   :header-rows: 1

   * - flop
     - input
     - drives
   * - ``first_stage``
     - the inverted reset input
     - the second stage only, and stays off the scan chains
   * - second stage (port close)
     - first stage
     - closes the domain's handshakes
   * - logic reset
     - second stage
     - synchronous reset of every other flop in the domain, and the clock
       gates

A handshake is closed while the port close or the logic reset is high. Both
are flops of the port's own domain, so closing and opening happen only at
its clock edges. Closing forces the handshake outputs (``desc_ready``,
``llr_ready`` and ``hd_valid``, or ``reg_ack``) low and masks the handshake
inputs (``desc_valid``, ``llr_valid`` and ``hd_ready``, or ``reg_req``) before
they reach the logic, so that the logic and the neighbour always count the
same transfers. The ports close one edge before the logic reset is asserted
and open only at the edge where it is released, so no port accepts a transfer
while the logic behind it is in reset.

Counting the edges of the domain's clock from the first one that samples the
reset input at its new level:

.. list-table::
   :header-rows: 1

   * - reset input
     - edge 1
     - edge 2
     - edge 3
     - edge 4
   * - falls
     - transfers as usual
     - transfers as usual, then the ports close
     - logic reset asserted
     - every flop holds its reset value
   * - rises
     - ports closed
     - ports closed
     - ports closed, logic reset released
     - the logic runs and may raise a handshake output

Every handshake output comes from a flop that the logic reset clears, so the
first transfer after a reset can complete at edge 5. An input that changes
inside the first stage's sampling window may be taken one edge later, which
shifts the whole row by one edge.

Each reset must stay low for at least two cycles of its own clock, 2.5 ns
for ``rst_n`` and 20 ns for ``reg_rst_n``. A shorter pulse may be missed.
A pulse that the first stage does see always resets the whole domain,
because the logic reset then stays high for at least one cycle and opens
every clock gate.

Beats that transfer at the first two edges after a reset falls (three when
the fall is taken late) are taken by the logic in the normal way and belong
to the blocks in progress, which the reset then drops. An output beat that
transfers there has been delivered. A register access that completes there
has been performed, and the reset then returns what it wrote to the reset
value.

While ``test_mode`` is high, the reset input drives the port close and the
logic reset directly and the three flops are bypassed. The second stage and
the logic reset flop are scan flops, and only ``first_stage`` stays off the
chains.

Register crossing
~~~~~~~~~~~~~~~~~

Decoder-side register accesses cross by a four-phase level handshake with
held address and data, through two-flop synchronizers (``cdec_sync``). The
register side raises its request once the synchronized acknowledge is low,
and lowers it when the acknowledge is seen high while its synchronized copy of
the decoder logic reset is low. The decoder side performs an access at an
edge where the synchronized request is high, its acknowledge is low and its
logic is out of reset, and it raises the acknowledge at that edge. The
acknowledge falls when the synchronized request falls.

The decoder side acts on the level of the synchronized request, not on an
edge of it, and neither its request synchronizer nor its acknowledge flop is
reset by the decoder reset. For a decoder reset in any phase of an access:

- an access performed before the logic reset is acknowledged and not
  repeated, and the reset then returns its register to the reset value;
- an access whose request is high but not yet performed is performed once,
  at the first edge after the logic reset falls;
- a request is never left high without an acknowledge to follow, so the
  register port cannot hang.

A decoder reset of a few ``clk`` cycles can fall between two ``reg_clk``
edges and be missed by the register side. That only lets the register side
answer earlier, since the outcome above is settled on the decoder side.

The held address, data and read word have no reset and no clock gate, since
the handshake keeps them stable whenever they are sampled.

Physical plan
-------------

The block is closed flat as one level, ``cdec``. Synthesis keeps the
hierarchy, so that the floorplan finds each unit's window stack by its
instance name, and every later stage is a Tcl script of our own that saves a database
(``flow/``).

Outline
~~~~~~~

The outline was fixed at RTL freeze, from the synthesized scan netlist of
commit a9a9b63 at 52% utilization of the L. Later syntheses keep these
coordinates, and the utilization that results is reported by the floorplan
stage and by ``make check-floorplan``, not targeted.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die, bounding rectangle 1.3 : 1
     - 291.168 x 224.100 um (65,250.7 um2)
   * - notch, 40% x 45%, top right
     - 116.478 x 100.710 um from (174.690, 123.390)
   * - standard cells after scan insertion, at freeze
     - 18,757 um2
   * - macros (2 x 256 x 256, 10 x 64 x 64 at two units)
     - 7,927 um2

Size
~~~~

The requirements estimate about 50,000 placed cells. At two SISO units the
design comes to about 140,000 cells at synthesis and 150,000 placed, because
the logic came out three times the first estimate (the window buffers, the
check lanes and the macro input and output registers). That is the planned size
that ``scripts/check_cells.tcl`` holds the placed database to, within 20%. The
function is neither cut nor padded to meet the estimate.

The core is inset by 38 sites and 8 rows on every edge, the notch's included.
The die is the bounding rectangle, and the notch is closed by obstructions on
every routing and cut layer and has no rows, because global placement charges
a polygon die's outside area to every placement region.

Macros and placement
~~~~~~~~~~~~~~~~~~~~

Every macro stands upright (R0 or MY), since a FinFET memory's fins must run
with the die's. The upper leg is 100.7 um tall, which leaves room for the
84 um channel memories unturned.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - pins toward
   * - CH0
     - top-right corner of the upper leg, 8.6 um from the notch edge
     - unit 0 (left)
   * - CH1
     - bottom-right corner of the lower leg
     - unit 1 and the input buffer (left)
   * - B0 to B7
     - the elbow, 2 x 2 facing pairs on each side of a 24 um channel for the
       shift network, 12 um between columns
     - the shift network
   * - S0, S1 (window stacks)
     - S0 at the top edge of the upper leg's left half, S1 at the bottom edge
       between the banks and CH1
     - their unit

The standard cells place freely, by wire length, to 10% density overflow.
Placed in regions of their own (each unit in a leg, the input buffer at the
notch's inner corner), the cells packed into dense patches and global routing
never removed its overflow around the notch corner. Placed freely, the same
netlist routes globally without overflow at 23% of the tracks, and the units
still gather around their own stacks and channel memories.

Power grid
~~~~~~~~~~

M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch, M7 straps on 10.8 um, and
1.7 um M8 and M9 straps of each net every 5.4 um, which carry no signals.
Every macro has a grid of its own inside its 2.16 um halo: M5 0.12 um every
2.16 um, M6 and M7 0.288 um every 2.7 um, with vias from its M4 supply
stripes up to M8. A bank draws about 6.5 mW on the workload (its Liberty power
and the stated 2 mW), 9.2 mA a net over 8.36 x 28 um, five times the cells'
density, so each of its M4 stripes takes 4 vias of its net; the grid stage
fails on a stripe with fewer than 3. The block is fed from bumps in rows 50 um
apart and columns 25 um apart, alternating VDD and VSS, from (8, 12), so that
every pad lies inside the die and a pair sits over each channel memory and
over the bank cluster (``flow/bumps.tcl``).

Clock tree
~~~~~~~~~~

The tree is built with the macros off the clock. Clock gates with more than
16 sinks take ICGx4. Leaf buffers are BUFx8, branches take a buffer every
40 um, and clock wires over 40 um are buffered, which holds every pin of the
tree under the grade's 80 ps at SS. Each macro then joins the tree through a
buffer of its own beside its pins, on the tree net whose arrival at SS comes
nearest to a lead of 120 ps over the earliest register that drives its
inputs; lateness counts double, since it returns as hold delay on every
macro input. The memory views ask for 50 ps of input hold at every corner,
and a lead gives part of it from the clock instead of from delay cells. No
later stage holds the lead: the clock-net repair and the hold buffers change
it, and each macro input meets its hold from lead and data delay together.
On the seventh layout's final database (``make macro-lead``) the least lead
of each macro over the registers that launch its worst input hold paths is
-35.8 to +91.9 ps at SS and -17.3 to +59.2 ps at FF. CH0 and unit 0's window
stack are clocked after such a register at both corners, and their inputs
meet hold by data delay alone. The macro's own buffer is a BUFx12, since a BUFx8 there reached 89.8 ps
at SS on the first routed database. The tree above the leaf buffers is routed
on M5 and M6 only; the global router's runs of several gcells on M2 to M4 for
those nets move to M5 and M6 before detailed routing.

Scan
~~~~

Flip-flops are swapped to SDFH scan flops after synthesis, all but the first
stages of the synchronizers. The chains are stitched after the clock tree: 16
chains on ``clk`` and one on ``reg_clk``, each a hairpin from the left edge
through one horizontal band of the domain's leaf clusters, a cluster at a
time, so that neighbours on a chain mostly share a leaf net and need no hold
delay. The ``clk`` chains differ by at most 5% in length. ``scan_en`` is
spread by a two-level tree of tile buffers.

Repair and routing
~~~~~~~~~~~~~~~~~~

Timing is repaired after the tree at SS (design rules, setup, then hold) and
at FF (hold), each in a session of its own because the grade's derates differ
by corner. Global routing keeps 35% of M2 and 25% of M3 to M7 in reserve and
repairs again on its estimates, at SS with a slew margin of 30% and a hold
margin of 30 ps, then at FF on the same routes with a hold margin of 12 ps.
The margins come from the first routed database, where extraction moved the
worst hold at SS 22 ps below the route estimate. Detailed routing runs on 12
threads; its memory, up to 47 GB, follows the area it has covered and not the
thread count, and the stage adds swap when memory and swap together are under
64 GB. Fill cells are plain fillers, because decap cells carry metal that can
break spacing to routed wires.
