Registers that only load a constant
===================================

After the synthesis that keeps the RTL's registers
(``runs/2026-12-20-register-names.rst``), sign-off's ``rtl`` check still left
232 registers not shown equal. 230 of them hang on three registers that have no
reset and only ever load a 1: bit 0 of the layer sequencer's ``last_layer``
(it loads 11, 7, 5 or 3) and bit 6 of the turbo control's
``beta_pending_address`` and ``next_beta_read_address``. With their power-up
value undefined, Yosys's ``opt_dff`` takes the constant for the register, and
a keep attribute does not stop it. Run of 2026-12-21 from 05:13 in a build
folder of its own (``make stitch``, then ``signoff run --only equiv,rtl`` on a
configuration whose database is ``7_stitch.odb``), with the synthesis
script as committed with this record.

Fix
---

``flow/synth.tcl`` gives the three registers a power-up value of 0 for
synthesis (``setattr -set init`` on their wires, right after the design is
read), which ``opt_dff`` cannot replace with a constant 1. The library's
flip-flops have no initial value, so the netlist holds each as a flip-flop as
the RTL does; nothing in the function changes.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis of commit 19f14f3 (second layout)
     - with the power-up values
   * - ``rtl``, registers not shown equal (stitched database)
     - 232 of 19,534 (230 unmatched, 2 differ)
     - 3 of 19,537
   * - RTL registers without a partner
     - 3 (the three above)
     - 0
   * - netlist registers without a partner
     - 383
     - 383
   * - ``equiv``
     - passes
     - passes (6 of 6)
   * - cells at synthesis, area
     - 139,698, 25,325.7 um2
     - 139,937, 25,344.7 um2 (synthesis 401 s)

The three left:

- ``update_insert`` of check lane 0 in each unit differs from the RTL, as it
  did with the stock synthesis. Its name in the netlist is that of the
  lane's port (``g_lane[0].u_lane.update_insert``), while the register is
  the check lanes' own. In the synthesis of the clean build
  (``2026-12-21-clean-build.rst``) only bits 6, 7, 10, 13, 14 and 18 to 21
  of the 22 stay as flip-flops, the bits that ``LAST_EDGES`` (22'h3C64C0)
  lets the lanes read; the other 13 are read by no logic, and synthesis
  removes them and ties the lanes' inputs low. That is the likely cause,
  not yet confirmed by the check's points list.
- ``u_in_buf.desc_ready`` is unmatched: its next state is read from the
  input buffer's state machine, whose state register synthesis encodes anew.

The 383 netlist registers without a partner are dead logic that hierarchical
synthesis keeps (unit 1's check lanes 1 to 7 at two units, the upper
``turbo_out`` bits). This synthesis goes into the next layout from synthesis;
the second layout's database keeps the 232.
