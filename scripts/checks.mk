# SETUP
FINAL_DB ?= $(CDEC_BUILD)/11_final.odb
SCAN_NETLIST ?= $(CDEC_BUILD)/11_final.v
SCAN_CHAINS ?= $(CDEC_BUILD)/7_scan_chains.txt
OWN_BUILD ?= $(CDEC_BUILD)/own
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_OPENROAD = env CDEC_BUILD=$(CDEC_BUILD) CDEC_SETTINGS=$(CDEC_SETTINGS) FLOW_HOME=$(FLOW_HOME) \
  openroad -no_init -no_splash -threads 2 -exit
MACRO_MODELS = tb/models/fakeram7_256x256.sv tb/models/fakeregfile_64x64.sv

.PHONY: final-db final-spef scan-shift-build own-checks scan-shift scan-shift-fails scan-coverage scan-coverage-fails \
  scan-capture scan-capture-fails x-check x-check-fails check-hold check-hold-fails \
  check-transitions check-transitions-fails check-clock-layers check-clock-layers-fails \
  update-insert-cones check-update-insert check-update-insert-fails \
  check-floorplan-final check-cells-final macro-report gating-report gating-report-fails idle-check idle-check-fails

# DATABASES
# The routed database is an input of these checks and is never rebuilt by them; a missing one fails.
final-db:
	@test -f $(FINAL_DB) || (echo "no database $(FINAL_DB)"; exit 1)

# ALL OWN CHECKS ON THE FINAL DATABASE
# Every check runs even after one has failed; the target fails if any did.
OWN_CHECKS = scan-shift scan-coverage scan-capture gating-report x-check idle-check check-hold check-transitions \
  check-clock-layers check-update-insert check-floorplan-final check-cells-final

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks FAIL:$$failed"; exit 1; fi; \
	echo "own-checks PASS"

# SCAN SHIFT, GATE LEVEL
# Icarus, because the kit's cell models are built on sequential UDPs and four-state values show a broken or
# floating chain as X. The kit ships its models for RVT only, and the threshold variants share their function, so
# the netlist copy names every cell by its RVT twin, and every scan flop by its delayed wrapper. The netlist and the
# chain file are inputs, never rebuilt here.
scan-shift-build:
	@test -f $(SCAN_NETLIST) || (echo "scan-shift FAIL: no netlist $(SCAN_NETLIST)"; exit 1)
	@mkdir -p $(OWN_BUILD)/scan
	sed -E -e 's/\b(SDF[HL]x[1-4])_ASAP7_75t_(L|R|SL)\b/delayed_\1/g' -e 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' \
	  $(SCAN_NETLIST) > $(OWN_BUILD)/scan/netlist.v
	rm -f $(OWN_BUILD)/scan/scan_shift.vvp
	iverilog -g2012 -o $(OWN_BUILD)/scan/scan_shift.vvp -s cdec_scan_shift_tb $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v) \
	  $(KIT_VERILOG)/empty.v $(MACRO_MODELS) tests/own/cdec_scan_flops.sv $(OWN_BUILD)/scan/netlist.v \
	  tests/own/cdec_scan_shift_tb.sv 2>&1 | \
	  grep -v 'ifnone' || true
	test -s $(OWN_BUILD)/scan/scan_shift.vvp

scan-shift: scan-shift-build
	vvp -n $(OWN_BUILD)/scan/scan_shift.vvp +chains=$(SCAN_CHAINS) > $(OWN_BUILD)/scan/scan_shift.log 2>&1; \
	  grep '^SCAN-SHIFT' $(OWN_BUILD)/scan/scan_shift.log | grep -v 'SCAN-SHIFT: cycle'
	grep -q '^SCAN-SHIFT PASS' $(OWN_BUILD)/scan/scan_shift.log

# The same run with one chain a flop shorter in the chain file must fail.
scan-shift-fails: scan-shift-build
	awk '$$1 == 3 {last = NR} {line[NR] = $$0} END {for (i = 1; i <= NR; i++) if (i != last) print line[i]}' \
	  $(SCAN_CHAINS) > $(OWN_BUILD)/scan/short_chain.txt
	vvp -n $(OWN_BUILD)/scan/scan_shift.vvp +chains=$(OWN_BUILD)/scan/short_chain.txt > $(OWN_BUILD)/scan/short_chain.log 2>&1; \
	  grep '^SCAN-SHIFT' $(OWN_BUILD)/scan/short_chain.log | grep -v 'SCAN-SHIFT: cycle'
	grep -q '^SCAN-SHIFT FAIL' $(OWN_BUILD)/scan/short_chain.log

# SCAN COVERAGE
# Share of the flops on the chains of the chain file, and each flop off them with its reason, from the database.
SCAN_COVERAGE_RUN = env CHECK_DB=$(FINAL_DB) openroad -no_init -no_splash -threads 2 -exit scripts/scan_coverage.tcl

scan-coverage: final-db
	@mkdir -p $(OWN_BUILD)/scan
	env CHECK_CHAINS=$(SCAN_CHAINS) $(SCAN_COVERAGE_RUN) > $(OWN_BUILD)/scan/scan_coverage.log 2>&1; \
	  status=$$?; grep '^scan_coverage' $(OWN_BUILD)/scan/scan_coverage.log; exit $$status

# The same database with chain 5 left out of the chain file must fail.
scan-coverage-fails: final-db
	@mkdir -p $(OWN_BUILD)/scan
	awk '$$1 != 5' $(SCAN_CHAINS) > $(OWN_BUILD)/scan/no_chain_5.txt
	if env CHECK_CHAINS=$(OWN_BUILD)/scan/no_chain_5.txt $(SCAN_COVERAGE_RUN) > $(OWN_BUILD)/scan/no_chain_5.log 2>&1; \
	  then echo "scan_coverage passed without chain 5"; exit 1; fi
	grep '^scan_coverage: [0-9]* flops\|^scan_coverage FAIL' $(OWN_BUILD)/scan/no_chain_5.log

# SCAN CAPTURE, GATE LEVEL
# Load, capture and unload through every chain, in Icarus on the kit's cell models as for the shift. Every flop is
# wrapped so that it reports its D pin at its capture edge, and the macros take test models with defined words.
SCAN_CAPTURE_SOURCES = tests/own/cdec_scan_capture_cells.sv tests/own/cdec_scan_capture_tb.sv

# The build is redone when the content of the netlist or the benches changes, also for a netlist given by another
# path.
$(OWN_BUILD)/scan/scan_capture.stamp: FORCE
	@test -f $(SCAN_NETLIST) || (echo "scan-capture FAIL: no netlist $(SCAN_NETLIST)"; exit 1)
	@mkdir -p $(@D)
	@md5sum $(SCAN_NETLIST) $(SCAN_CAPTURE_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(OWN_BUILD)/scan/scan_capture.vvp: $(OWN_BUILD)/scan/scan_capture.stamp
	sed -E -e 's/\b(SDFHx[1-4]|DFFHQNx[1-3])_ASAP7_75t_(L|R|SL)\b/capture_\1/g' \
	  -e 's/\b(fakeram7_256x256|fakeregfile_64x64)\b/capture_\1/g' \
	  -e 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' $(SCAN_NETLIST) > $(OWN_BUILD)/scan/capture_netlist.v
	rm -f $@
	iverilog -g2012 -o $@ -s cdec_scan_capture_tb $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v) $(KIT_VERILOG)/empty.v \
	  tests/own/cdec_scan_capture_cells.sv $(OWN_BUILD)/scan/capture_netlist.v tests/own/cdec_scan_capture_tb.sv 2>&1 | \
	  grep -v 'ifnone' || true
	test -s $@

scan-capture: $(OWN_BUILD)/scan/scan_capture.vvp
	vvp -n $< +chains=$(SCAN_CHAINS) > $(OWN_BUILD)/scan/scan_capture.log 2>&1; \
	  grep '^SCAN-CAPTURE' $(OWN_BUILD)/scan/scan_capture.log | grep -v 'SCAN-CAPTURE: cycle'
	grep -q '^SCAN-CAPTURE PASS' $(OWN_BUILD)/scan/scan_capture.log

# The same netlist with two neighbours of chain 3 swapped in the chain file must fail its first load.
scan-capture-fails: $(OWN_BUILD)/scan/scan_capture.vvp
	awk '{chain[NR] = $$1; clock[NR] = $$2; position[NR] = $$3; name[NR] = $$4} \
	  $$1 == 3 && $$3 == 10 {first = NR} $$1 == 3 && $$3 == 11 {second = NR} \
	  END {if (!first || !second) exit 1; swap = name[first]; name[first] = name[second]; name[second] = swap; \
	  for (i = 1; i <= NR; i++) print chain[i], clock[i], position[i], name[i]}' \
	  $(SCAN_CHAINS) > $(OWN_BUILD)/scan/swapped_chain.txt
	vvp -n $< +chains=$(OWN_BUILD)/scan/swapped_chain.txt +patterns=1 > $(OWN_BUILD)/scan/swapped_chain.log 2>&1; \
	  grep '^SCAN-CAPTURE' $(OWN_BUILD)/scan/swapped_chain.log | grep -v 'SCAN-CAPTURE: cycle'
	grep -q '^SCAN-CAPTURE FAIL' $(OWN_BUILD)/scan/swapped_chain.log
	grep -q '^SCAN-CAPTURE: pattern 0: chain 3 position 1[01] .* loaded' $(OWN_BUILD)/scan/swapped_chain.log

# CLOCK GATING BY UNIT
# Share of the flops behind a clock gate in each top-level instance of the final netlist, as a table for the run
# records.
GATING_RUN = env FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 2 -exit scripts/gating_report.tcl

gating-report:
	@test -f $(SCAN_NETLIST) || (echo "gating_report FAIL: no netlist $(SCAN_NETLIST)"; exit 1)
	@mkdir -p $(OWN_BUILD)
	env CHECK_NETLIST=$(SCAN_NETLIST) $(GATING_RUN) > $(OWN_BUILD)/gating_report.log 2>&1; \
	  status=$$?; sed -n '/^gating_report: clock-gated/,$$p' $(OWN_BUILD)/gating_report.log; \
	  grep '^gating_report: clock of' $(OWN_BUILD)/gating_report.log; exit $$status

# The same netlist with every clock gate replaced by an AND gate must fail.
gating-report-fails:
	@test -f $(SCAN_NETLIST) || (echo "gating_report FAIL: no netlist $(SCAN_NETLIST)"; exit 1)
	@mkdir -p $(OWN_BUILD)
	awk '/^ *ICGx[0-9]_ASAP7_75t_[A-Z]+ / {gate = 1; sub(/ICGx[0-9]_ASAP7_75t_[A-Z]+/, "AND3x1_ASAP7_75t_R")} \
	  gate {gsub(/\.ENA\(/, ".A("); gsub(/\.SE\(/, ".B("); gsub(/\.CLK\(/, ".C("); gsub(/\.GCLK\(/, ".Y(")} \
	  {print} gate && /;/ {gate = 0}' $(SCAN_NETLIST) > $(OWN_BUILD)/no_gates.v
	if env CHECK_NETLIST=$(OWN_BUILD)/no_gates.v $(GATING_RUN) > $(OWN_BUILD)/gating_report_fails.log 2>&1; \
	  then echo "gating_report passed a netlist without clock gates"; exit 1; fi
	grep '^gating_report FAIL' $(OWN_BUILD)/gating_report_fails.log
	grep -q '^gating_report FAIL: no clock gate' $(OWN_BUILD)/gating_report_fails.log

# FOUR-STATE RESET CHECK, RTL
$(OWN_BUILD)/x/x_check.vvp: $(CDEC_RTL) $(MACRO_MODELS) tests/own/cdec_x_check_tb.sv
	@mkdir -p $(@D)
	rm -f $@
	iverilog -g2012 -gsupported-assertions -o $@ -s cdec_x_check_tb $(CDEC_RTL) $(MACRO_MODELS) \
	  $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/own/cdec_x_check_tb.sv 2>&1 | \
	  grep -v 'ifnone\|constant selects' || true
	test -s $@

x-check: $(OWN_BUILD)/x/x_check.vvp
	vvp -n $< > $(OWN_BUILD)/x/x_check.log 2>&1; tail -3 $(OWN_BUILD)/x/x_check.log
	grep -q '^X-CHECK PASS' $(OWN_BUILD)/x/x_check.log && ! grep -q '^ERROR' $(OWN_BUILD)/x/x_check.log

# With rst_n left floating the decoder domain is never reset, so the check must fail.
x-check-fails: $(OWN_BUILD)/x/x_check.vvp
	vvp -n $< +undriven=rst_n > $(OWN_BUILD)/x/x_check_fails.log 2>&1; grep '^X-CHECK' $(OWN_BUILD)/x/x_check_fails.log
	grep -q '^X-CHECK FAIL' $(OWN_BUILD)/x/x_check_fails.log

# IDLE STATE, RTL
# State that no port shows, for the control mutants that survive the bench: the turbo channel tags at every reset
# edge, and the unit clocks while no decode runs. Icarus on the RTL with the macro models and the kit's clock gate.
IDLE_CHECK_BUILD = iverilog -g2012 -gsupported-assertions -s cdec_idle_check_tb $(MACRO_MODELS) \
  $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/own/cdec_idle_check_tb.sv

$(OWN_BUILD)/idle/idle_check.vvp: $(CDEC_RTL) $(MACRO_MODELS) tests/own/cdec_idle_check_tb.sv
	@mkdir -p $(@D)
	rm -f $@
	$(IDLE_CHECK_BUILD) -o $@ $(CDEC_RTL) 2>&1 | grep -v 'ifnone\|constant selects' || true
	test -s $@

idle-check: $(OWN_BUILD)/idle/idle_check.vvp
	vvp -n $< > $(OWN_BUILD)/idle/idle_check.log 2>&1; grep '^IDLE-CHECK' $(OWN_BUILD)/idle/idle_check.log
	grep -q '^IDLE-CHECK PASS' $(OWN_BUILD)/idle/idle_check.log

# The run must fail on two copies of the RTL, one with the tags left out of the turbo controller's reset and one
# with the unit clock enable held high.
idle-check-fails: $(CDEC_RTL) tests/own/cdec_idle_check_tb.sv
	@mkdir -p $(OWN_BUILD)/idle/tag $(OWN_BUILD)/idle/enable
	perl -0pe "s/if \(rst\) begin(\s*tag\[c\] <=)/if (1'b0) begin\$$1/" rtl/cdec_turbo_ctrl.sv \
	  > $(OWN_BUILD)/idle/tag/cdec_turbo_ctrl.sv
	sed "s/unit_enable <= (slot == RUNNING) |/unit_enable <= 1'b1 |/" rtl/cdec_ctrl.sv > $(OWN_BUILD)/idle/enable/cdec_ctrl.sv
	! cmp -s rtl/cdec_turbo_ctrl.sv $(OWN_BUILD)/idle/tag/cdec_turbo_ctrl.sv
	! cmp -s rtl/cdec_ctrl.sv $(OWN_BUILD)/idle/enable/cdec_ctrl.sv
	rm -f $(OWN_BUILD)/idle/tag/idle_check.vvp $(OWN_BUILD)/idle/enable/idle_check.vvp
	$(IDLE_CHECK_BUILD) -o $(OWN_BUILD)/idle/tag/idle_check.vvp \
	  $(patsubst rtl/cdec_turbo_ctrl.sv,$(OWN_BUILD)/idle/tag/cdec_turbo_ctrl.sv,$(CDEC_RTL)) 2>&1 | \
	  grep -v 'ifnone\|constant selects' || true
	$(IDLE_CHECK_BUILD) -o $(OWN_BUILD)/idle/enable/idle_check.vvp \
	  $(patsubst rtl/cdec_ctrl.sv,$(OWN_BUILD)/idle/enable/cdec_ctrl.sv,$(CDEC_RTL)) 2>&1 | \
	  grep -v 'ifnone\|constant selects' || true
	vvp -n $(OWN_BUILD)/idle/tag/idle_check.vvp > $(OWN_BUILD)/idle/tag/idle_check.log 2>&1; \
	  grep '^IDLE-CHECK' $(OWN_BUILD)/idle/tag/idle_check.log
	vvp -n $(OWN_BUILD)/idle/enable/idle_check.vvp > $(OWN_BUILD)/idle/enable/idle_check.log 2>&1; \
	  grep '^IDLE-CHECK' $(OWN_BUILD)/idle/enable/idle_check.log
	grep -q '^IDLE-CHECK: ERROR.*turbo channel tags' $(OWN_BUILD)/idle/tag/idle_check.log
	grep -q '^IDLE-CHECK FAIL' $(OWN_BUILD)/idle/tag/idle_check.log
	grep -q '^IDLE-CHECK: ERROR.*unit clock edges while the units were idle' $(OWN_BUILD)/idle/enable/idle_check.log
	grep -q '^IDLE-CHECK FAIL' $(OWN_BUILD)/idle/enable/idle_check.log

# HOLD BUFFER AREA
check-hold: final-db
	env CHECK_DB=$(FINAL_DB) openroad -no_init -no_splash -exit scripts/check_hold.tcl

# The same database against a limit of 0% must fail.
check-hold-fails: final-db
	if env CHECK_DB=$(FINAL_DB) CHECK_HOLD_LIMIT=0 openroad -no_init -no_splash -exit scripts/check_hold.tcl; \
	  then echo "check_hold passed a limit of 0%"; exit 1; fi

# TRANSITIONS AT BOTH CORNERS
# Parasitics are extracted here with the platform's RCX rules, so the check does not depend on a sign-off run. The
# extraction reruns whenever the database is newer than its SPEF.
final-spef: final-db
	@mkdir -p $(OWN_BUILD)
	if [ ! $(OWN_BUILD)/final.spef -nt $(FINAL_DB) ]; then \
	  rm -f $(OWN_BUILD)/final.spef; \
	  env CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(OWN_BUILD)/final.spef $(OWN_OPENROAD) scripts/extract_parasitics.tcl \
	    > $(OWN_BUILD)/extract.log 2>&1 || (tail -20 $(OWN_BUILD)/extract.log; rm -f $(OWN_BUILD)/final.spef; exit 1); \
	fi

TRANSITIONS_RUN = env CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(OWN_BUILD)/final.spef $(OWN_OPENROAD) scripts/check_transitions.tcl

check-transitions: final-spef
	@status=0; \
	for corner in slow fast; do \
	  CHECK_CORNER=$$corner $(TRANSITIONS_RUN) > $(OWN_BUILD)/transitions_$$corner.log 2>&1 || status=1; \
	  grep '^check_transitions\|^  ' $(OWN_BUILD)/transitions_$$corner.log; \
	done; \
	exit $$status

# The same run with a clock limit of 10 ps must fail.
check-transitions-fails: final-spef
	if CHECK_CORNER=fast CHECK_CLOCK_SLEW=10 $(TRANSITIONS_RUN) > $(OWN_BUILD)/transitions_fails.log 2>&1; \
	  then echo "check_transitions passed a clock limit of 10 ps"; exit 1; fi
	grep '^check_transitions' $(OWN_BUILD)/transitions_fails.log

# NON-LEAF CLOCK LAYERS
check-clock-layers: final-db
	env CHECK_DB=$(FINAL_DB) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit scripts/check_clock_layers.tcl

# The same database with M6 as the only allowed layer must fail.
check-clock-layers-fails: final-db
	if env CHECK_DB=$(FINAL_DB) CHECK_CLOCK_LAYERS=M6 FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit scripts/check_clock_layers.tcl; \
	  then echo "check_clock_layers passed with M6 alone"; exit 1; fi

# UPDATE_INSERT AGAINST THE RTL
# Stands in for sign-off's rtl check on the one register that it reports as differing (signoff/pending): the
# next state of every update_insert flip-flop, evaluated for every value of the registers and ports that start it.
UPDATE_INSERT_DUMP = $(OWN_BUILD)/update_insert_cones.txt

update-insert-cones: final-db
	@mkdir -p $(OWN_BUILD)
	env CHECK_DB=$(FINAL_DB) CHECK_DUMP=$(UPDATE_INSERT_DUMP) $(OWN_OPENROAD) scripts/update_insert_cones.tcl \
	  > $(OWN_BUILD)/update_insert_cones.log 2>&1 || (tail -5 $(OWN_BUILD)/update_insert_cones.log; exit 1)

check-update-insert: update-insert-cones
	python3 scripts/check_update_insert.py $(UPDATE_INSERT_DUMP) > $(OWN_BUILD)/update_insert.log; status=$$?; \
	  tail -1 $(OWN_BUILD)/update_insert.log; exit $$status

# The same fan-in with its first inverter read as a buffer must fail.
check-update-insert-fails: update-insert-cones
	sed '0,/^cell \([^ ]*\) INV/s//cell \1 BUF/' $(UPDATE_INSERT_DUMP) > $(OWN_BUILD)/update_insert_bad.txt
	if python3 scripts/check_update_insert.py $(OWN_BUILD)/update_insert_bad.txt; \
	  then echo "check_update_insert passed a fan-in with an inverter read as a buffer"; exit 1; fi

# FLOORPLAN AND CELL COUNT ON THE FINAL DATABASE
# The existing checks, pointed at the routed database; their failing runs stay check-floorplan-fails and
# check-cells-fails.
check-floorplan-final: final-db
	env CHECK_DB=$(FINAL_DB) CDEC_SETTINGS=$(CDEC_SETTINGS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/check_floorplan.tcl

check-cells-final: final-db
	env CHECK_DB=$(FINAL_DB) openroad -no_init -no_splash -exit scripts/check_cells.tcl

# MACRO SUPPLY VIAS AND INPUT HOLD AT FF
# Figures for the review rows on macro supply pins and macro input hold, on the final database with its extraction.
macro-report: final-spef
	env CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(OWN_BUILD)/final.spef $(OWN_OPENROAD) scripts/macro_report.tcl \
	  > $(OWN_BUILD)/macro_report.log 2>&1 || (tail -20 $(OWN_BUILD)/macro_report.log; exit 1)
	grep '^macro_report' $(OWN_BUILD)/macro_report.log

# A diagnostic, not a check: each macro's clock lead over the registers that launch its worst input hold paths,
# at SS and at FF (scripts/macro_lead.tcl), for the clock tree's plan in the specification.
.PHONY: macro-lead
macro-lead: final-spef
	for corner in slow fast; do \
	  env CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(OWN_BUILD)/final.spef CHECK_CORNER=$$corner $(OWN_OPENROAD) \
	    scripts/macro_lead.tcl > $(OWN_BUILD)/macro_lead_$$corner.log 2>&1 || \
	    { tail -20 $(OWN_BUILD)/macro_lead_$$corner.log; exit 1; }; \
	  grep '^macro_lead' $(OWN_BUILD)/macro_lead_$$corner.log; \
	done

# A diagnostic, not a check: the tree wire below M5 that check-clock-layers counts, by whose pin windows of the tree
# routing stage it runs through (scripts/clock_layers_trace.tcl). TRACE_DB defaults to the final database.
TRACE_DB ?= $(FINAL_DB)
.PHONY: clock-layers-trace
clock-layers-trace:
	@test -f $(TRACE_DB) || (echo "no database $(TRACE_DB)"; exit 1)
	@mkdir -p $(OWN_BUILD)
	env CHECK_DB=$(TRACE_DB) TRACE_OUT=$(OWN_BUILD)/clock_layers_trace.txt FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit scripts/clock_layers_trace.tcl
	@echo "clock-layers-trace: $(OWN_BUILD)/clock_layers_trace.txt"
