# REGISTERS AS IN THE RTL
# These procedures take the place of the Yosys commands of the same names in the stock script, which calls each of
# them once: hierarchy after reading the design, renames after the fine synthesis and dfflibmap for the flip-flops.
# They keep every RTL register as flip-flops of its own, named after it, so that sign-off pairs them by name.
proc hierarchy {args} {
  yosys hierarchy {*}$args

  # Map the check lanes' memories now, word by word. The stock synthesis widens them to 64-bit words first, which
  # names their flip-flops by the wide word.
  yosys memory -nowiden {m:\*} %m

  # no merged registers
  yosys setattr -set keep 1 {t:$dff}

  # Three registers have no reset and only ever load a 1: bit 0 of the layer sequencer's last_layer and bit 6 of
  # the turbo control's two beta addresses. With their power-up value undefined, opt_dff replaces them with the
  # constant, and a keep attribute does not stop it; sign-off's rtl check then finds no partner for them, and 230
  # registers behind them go unmatched. A power-up value of 0 for synthesis keeps each as a flip-flop. The
  # flip-flops have no initial value in the library, so the netlist is the RTL's, register for register.
  yosys setattr -set init 4'b0000 */w:last_layer
  yosys setattr -set init 8'b00000000 */w:beta_pending_address */w:next_beta_read_address

  # Split every register but a state machine's into one-bit flip-flops, since the word-size reduction folds equal top
  # bits into one. The state machines are found as the stock coarse synthesis finds them.
  yosys opt_expr
  yosys opt_clean
  yosys opt -nodffe -nosdff
  # No state machine is encoded anew: the input buffer's desc_ready loads (state_next == EMPTY), and with its state
  # register re-encoded sign-off's rtl check could not pair it (the synthesis of commit 013d182). Every state
  # register is marked as no state machine, so the stock script's fsm pass leaves it as the RTL encodes it, and it
  # is split like every other register.
  yosys fsm_detect
  yosys setattr -set fsm_encoding {"none"} w:* a:fsm_encoding %i
  yosys simplemap {t:$dff}
  yosys setattr -set keep 1 {t:$_DFF_P_}
}

proc renames {args} {
  # unused registers
  yosys setattr -unset keep {t:$_*DFF*}
  yosys opt_clean
  yosys setattr -set keep 1 {t:$_*DFF*}

  # Optimize to the end before naming, since the stock script's next opt would otherwise slice flip-flops into new
  # unnamed cells.
  yosys opt -purge
  yosys rename {*}$args
}

proc dfflibmap {args} {
  yosys dfflibmap {*}$args
  yosys setattr -unset keep {t:*}
}

source $::env(SCRIPTS_DIR)/synth.tcl
