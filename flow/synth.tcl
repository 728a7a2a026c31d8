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

  # Split every register but a state machine's into one-bit flip-flops, since the word-size reduction folds equal top
  # bits into one. The state machines are found as the stock coarse synthesis finds them.
  yosys opt_expr
  yosys opt_clean
  yosys opt -nodffe -nosdff
  yosys fsm_detect
  yosys simplemap {t:$dff} w:* a:fsm_encoding %i %ci1 %d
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
