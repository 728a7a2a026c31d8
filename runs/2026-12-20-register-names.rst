Register names through synthesis
================================

Sign-off's ``rtl`` check on the first routed database left 2,986 of 18,287
registers not shown equal to the RTL's, with 2,199 RTL registers and 1,331
netlist registers that had no partner, while ``equiv`` against the
synthesized netlist passed. Runs of 2026-12-20 between 21:05 and 22:50, each
``make synth scan floorplan`` (and ``stitch``) in a build folder of its own,
then ``signoff run --only equiv,rtl`` on a configuration whose files point at
that build.

Cause
-----

The stock synthesis script names each flip-flop after the wire that it drives,
so the names were there. They did not pair for two reasons:

- Registers were folded together. ``opt_merge`` joins flip-flops that share a
  D input, and ``wreduce`` folds a register's repeated top bits into one
  flip-flop. In the QPP router the RTL's 1,016 bank write registers came out
  as 80 flip-flops named ``turbo_bank_request[N]``, and one flip-flop pairs
  with one RTL register only. The fan-out of the unpaired registers then shows
  up as unmatched (the banks' write data, mask and address registers). The
  same happened to the recursions' gamma and LU registers, the check lanes'
  ``new_value`` and the turbo control's ``termination``.
- The check lanes' 22 x 8 ``entries`` array is read as a memory, and the
  stock ``memory`` pass widened it to three 64-bit words, so its flip-flops
  were named ``entries[0..2][0..63]`` where the RTL has ``entries[0..21][0..7]``.

The count also depends on the database. On the placed database of the stock
netlist ``rtl`` gave 453 registers not shown equal; on the stitched one, 2,986,
so attempts are judged on the stitched database.

Fix
---

``flow/synth.tcl`` takes the place of three commands that the stock script
calls once each: after reading the design, memories map word by word
(``memory -nowiden``) and every register outside a state machine is split into
one-bit flip-flops and kept; after the fine synthesis, unused registers go and
the names are given once optimization has ended; after flip-flop mapping the
keep attributes come off. The optimization strategy, ABC and the cell lists are
unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - not shown equal
     - undecided
     - RTL only
     - netlist only
   * - stock synthesis (the full sign-off run's netlist)
     - stitched
     - 2,986
     - 1,815
     - 2,199
     - 1,331
   * - stock synthesis
     - floorplan
     - 453
     - 40
     - 24
     - 147
   * - memories word by word, registers kept
     - floorplan
     - 230
     - 41
     - 1
     - 3
   * - ``flow/synth.tcl`` as committed
     - stitched
     - 232 (230 unmatched, 2 differ)
     - 1,821
     - 3
     - 383

Synthesis goes from 138,814 to 139,698 cells (25,109 to 25,326 um2) and from
18,389 to 19,650 flip-flops, the RTL registers that the stock flow had folded.
``equiv`` passes on every attempt. Synthesis took 389 to 434 s (376 s stock).

Open
----

- Three registers have no reset and only ever load a 1
  (``u_layer_seq.last_layer[0]``, bit 6 of ``u_turbo_ctrl``'s
  ``beta_pending_address`` and ``next_beta_read_address``). Yosys's
  ``opt_dff`` replaces them with a constant because their power-up value is
  undefined, and a keep attribute does not stop it. Their RTL registers are
  then without a partner, and 226 registers of the layer sequencer, two
  channel request bits and two iteration-end registers become unmatched. Only
  ``-keepdc`` on every ``opt`` keeps them, which needs a synthesis script of
  our own and added about 760 cells before ABC in a trial, so it was not used.
- ``update_insert`` of check lane 0 in each unit reads as different from the
  RTL, in the stock netlist too. The cause was not found from the points list.
- 383 netlist registers without a partner and about 1,820 undecided ones are
  logic that is dead across module boundaries, which hierarchical synthesis
  keeps (at two units unit 1's check lanes 1 to 7 are unused). The undecided
  ones pass on the random runs.
- Gate-level simulation of the new netlist runs in the next full sign-off run.
