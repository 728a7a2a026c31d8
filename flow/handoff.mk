# HAND-OFF VIEWS
# Built from the final database, which these targets read and never rebuild (make final first). Every view goes to
# the build folder, and the text views are also copied to handoff/, where they are committed.
HANDOFF_DIR = $(CDEC_BUILD)/handoff
HANDOFF_STAMPS = $(CDEC_BUILD)/stamps/handoff
HANDOFF_COPY ?= handoff
HANDOFF_SIGNOFF ?= $(dir $(CDEC_BUILD))signoff/cdec
HANDOFF_BUMP_SOURCES ?= signoff/cdec.bumps_pads.toml
HANDOFF_TIMING = SS_func SS_shift FF_func FF_shift
handoff_corner = $(if $(filter SS_%,$(1)),slow,fast)
handoff_mode = $(lastword $(subst _, ,$(1)))

HANDOFF_TEXT = cdec.lef \
  $(foreach view,$(HANDOFF_TIMING),cdec_$(view)_max.lib cdec_$(view)_min.lib cdec_$(view).sdc cdec_$(view)_latency.txt) \
  cdec_scan.txt cdec_bumps.txt cdec_power.txt
HANDOFF_VIEWS = cdec.gds cdec.v cdec_pg.v cdec_logic.v cdec.spef cdec_grade.tcl $(HANDOFF_TEXT)

.PHONY: handoff check-lef check-lef-fails check-models check-models-fails
.SECONDARY: $(foreach view,$(HANDOFF_TIMING),$(addprefix $(HANDOFF_STAMPS)/,sdc_$(view) model_$(view) flat_$(view)))

handoff: check-lef $(HANDOFF_DIR)/cdec_manifest.txt
	mkdir -p $(HANDOFF_COPY)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT) cdec_manifest.txt) $(HANDOFF_COPY)/

# INPUTS
# The final database and its files are stamped by content, like the flow's stages, but never remade here.
HANDOFF_INPUTS = 11_final.odb 11_final.gds 11_final.v 11_final_pg.v 7_scan_chains.txt 4_pdn.odb

$(HANDOFF_INPUTS:%=$(HANDOFF_STAMPS)/%): $(HANDOFF_STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@test -f $(CDEC_BUILD)/$* || (echo "handoff: no $(CDEC_BUILD)/$*; the views are built from the final database"; exit 1)
	@md5sum $(CDEC_BUILD)/$* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(HANDOFF_STAMPS)/signoff_report: FORCE
	@mkdir -p $(@D)
	@(md5sum $(HANDOFF_SIGNOFF)/report.json 2>/dev/null || echo "no report") > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# GDS AND NETLISTS
$(HANDOFF_DIR)/cdec.gds: $(HANDOFF_STAMPS)/11_final.gds
	@mkdir -p $(@D)
	cp $(CDEC_BUILD)/11_final.gds $@

$(HANDOFF_DIR)/cdec.v: $(HANDOFF_STAMPS)/11_final.v
	@mkdir -p $(@D)
	cp $(CDEC_BUILD)/11_final.v $@

$(HANDOFF_DIR)/cdec_pg.v: $(HANDOFF_STAMPS)/11_final_pg.v
	@mkdir -p $(@D)
	cp $(CDEC_BUILD)/11_final_pg.v $@

$(HANDOFF_STAMPS)/netlist: flow/handoff_netlist.tcl $(STAGE_COMMON) $(HANDOFF_STAMPS)/11_final.odb FORCE
	$(content_stamp)
$(HANDOFF_DIR)/cdec_logic.v: $(HANDOFF_STAMPS)/netlist
	@mkdir -p $(@D)
	$(call run_stage,handoff_netlist)

# ABSTRACT
$(HANDOFF_STAMPS)/lef: flow/handoff_lef.tcl $(STAGE_COMMON) $(HANDOFF_STAMPS)/11_final.odb FORCE
	$(content_stamp)
$(HANDOFF_DIR)/cdec.lef: $(HANDOFF_STAMPS)/lef
	@mkdir -p $(@D)
	$(call run_stage,handoff_lef)

CHECK_LEF_RUN = env CDEC_BUILD=$(CDEC_BUILD) CDEC_SETTINGS=$(CDEC_SETTINGS) FLOW_HOME=$(FLOW_HOME) \
  openroad -no_init -no_splash -exit flow/handoff_check_lef.tcl

check-lef: $(HANDOFF_DIR)/cdec.lef
	env CHECK_LEF=$< $(CHECK_LEF_RUN) > $(CDEC_BUILD)/logs/check_lef.log 2>&1; status=$$?; \
	  grep '^check_lef' $(CDEC_BUILD)/logs/check_lef.log; exit $$status

# The abstract with its M3 obstruction over the whole die, and the abstract without the clk pin, must both fail.
check-lef-fails: $(HANDOFF_DIR)/cdec.lef
	awk '/^  SIZE/ {width = $$2; height = $$4} {print} /^    LAYER M3 ;/ {print "      RECT 0.000 0.000 " width " " height " ;"}' \
	  $< > $(HANDOFF_DIR)/notch_closed.lef
	if env CHECK_LEF=$(HANDOFF_DIR)/notch_closed.lef $(CHECK_LEF_RUN) > $(CDEC_BUILD)/logs/check_lef_notch.log 2>&1; \
	  then echo "check_lef passed an abstract that closes the notch"; exit 1; fi
	grep '^check_lef' $(CDEC_BUILD)/logs/check_lef_notch.log
	sed '/^  PIN clk$$/,/^  END clk$$/d' $< > $(HANDOFF_DIR)/no_clk.lef
	if env CHECK_LEF=$(HANDOFF_DIR)/no_clk.lef $(CHECK_LEF_RUN) > $(CDEC_BUILD)/logs/check_lef_pin.log 2>&1; \
	  then echo "check_lef passed an abstract without clk"; exit 1; fi
	grep '^check_lef' $(CDEC_BUILD)/logs/check_lef_pin.log

# PARASITICS
# The platform's extraction rules hold one process corner, so one SPEF serves SS and FF.
$(HANDOFF_STAMPS)/spef: scripts/extract_parasitics.tcl $(STAGE_COMMON) $(HANDOFF_STAMPS)/11_final.odb FORCE
	$(content_stamp)
$(HANDOFF_DIR)/cdec.spef: $(HANDOFF_STAMPS)/spef
	@mkdir -p $(@D) $(CDEC_BUILD)/logs
	/usr/bin/time -f '%e s, %M kB' -o $(CDEC_BUILD)/logs/handoff_extract.time \
	  env CHECK_DB=$(CDEC_BUILD)/11_final.odb CHECK_SPEF=$@ $(OPENROAD_RUN) scripts/extract_parasitics.tcl \
	  > $(CDEC_BUILD)/logs/handoff_extract.log 2>&1 || (tail -20 $(CDEC_BUILD)/logs/handoff_extract.log; rm -f $@; exit 1)
	@echo "handoff_extract: $$(cat $(CDEC_BUILD)/logs/handoff_extract.time)"

# CONSTRAINTS AND TIMING MODELS
# Each corner and mode has a session of its own, because with both corners loaded the fast model took the slow
# clock-to-output. The constraints are read apart from the model, since their port budgets hang on a reference
# register that the model's session must be free to replace.
HANDOFF_TIMING_INPUTS = flow/cdec.sdc flow/grade.tcl $(STAGE_COMMON) $(HANDOFF_STAMPS)/11_final.odb $(HANDOFF_DIR)/cdec.spef

$(HANDOFF_STAMPS)/sdc_%: flow/handoff_sdc.tcl $(HANDOFF_TIMING_INPUTS) FORCE
	$(content_stamp)
$(HANDOFF_DIR)/cdec_%.sdc: $(HANDOFF_STAMPS)/sdc_%
	$(call run_stage,handoff_sdc,handoff_sdc_$*,CDEC_CORNER=$(call handoff_corner,$*) CDEC_MODE=$(call handoff_mode,$*))

$(HANDOFF_STAMPS)/model_%: flow/handoff.tcl $(HANDOFF_TIMING_INPUTS) FORCE
	$(content_stamp)
$(HANDOFF_DIR)/cdec_%_max.lib: $(HANDOFF_STAMPS)/model_%
	$(call run_stage,handoff,handoff_$*,CDEC_CORNER=$(call handoff_corner,$*) CDEC_MODE=$(call handoff_mode,$*))

# Written by the same session, after the max model.
$(HANDOFF_DIR)/cdec_%_min.lib: $(HANDOFF_DIR)/cdec_%_max.lib
	test -f $@
$(HANDOFF_DIR)/cdec_%_latency.txt: $(HANDOFF_DIR)/cdec_%_max.lib
	test -f $@

# SCAN CHAINS, BUMPS, POWER
$(HANDOFF_STAMPS)/scan: flow/handoff_scan.tcl $(STAGE_COMMON) $(HANDOFF_STAMPS)/11_final.odb $(HANDOFF_STAMPS)/7_scan_chains.txt FORCE
	$(content_stamp)
$(HANDOFF_DIR)/cdec_scan.txt: $(HANDOFF_STAMPS)/scan
	$(call run_stage,handoff_scan)

# flow/bumps.tcl writes the sign-off's source files into signoff/ of the folder it runs in, so it runs in a folder
# of its own here, and its pad file must equal the committed one that sign-off reads.
$(HANDOFF_STAMPS)/bumps: flow/bumps.tcl $(STAGE_COMMON) $(HANDOFF_BUMP_SOURCES) $(HANDOFF_STAMPS)/4_pdn.odb FORCE
	$(content_stamp)
$(HANDOFF_DIR)/cdec_bumps.txt: $(HANDOFF_STAMPS)/bumps
	rm -rf $(HANDOFF_DIR)/bumps
	mkdir -p $(HANDOFF_DIR)/bumps/signoff $(CDEC_BUILD)/logs
	ln -s $(abspath flow) $(HANDOFF_DIR)/bumps/flow
	cd $(HANDOFF_DIR)/bumps && env CDEC_BUILD=$(abspath $(CDEC_BUILD)) CDEC_SETTINGS=$(abspath $(CDEC_SETTINGS)) \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/bumps.tcl > $(abspath $(CDEC_BUILD))/logs/handoff_bumps.log 2>&1 || \
	  (tail -20 $(abspath $(CDEC_BUILD))/logs/handoff_bumps.log; exit 1)
	cmp -s $(HANDOFF_DIR)/bumps/signoff/cdec.bumps_pads.toml $(HANDOFF_BUMP_SOURCES) || \
	  (echo "handoff: $(HANDOFF_BUMP_SOURCES) is not the bump map of the grid; run make bumps"; exit 1)
	(echo "# Generated by flow/bumps.tcl from the power grid, run by flow/handoff.mk: bump pad centres in um over the"; \
	  echo "# block. The IR-drop check feeds the grid at the M9 straps under each pad (signoff/cdec.bumps_pads.toml)."; \
	  echo "# net        x        y"; \
	  sed -n 's/^bumps: \(VDD\|VSS\) at (\([0-9.]*\) \([0-9.]*\))$$/\1 \2 \3/p' $(CDEC_BUILD)/logs/handoff_bumps.log | \
	    awk '{printf "  %-4s %8.1f %8.1f\n", $$1, $$2, $$3}') > $@
	grep -q '^  VDD' $@ && grep -q '^  VSS' $@

$(HANDOFF_STAMPS)/power: flow/handoff_power.tcl $(HANDOFF_STAMPS)/signoff_report $(HANDOFF_STAMPS)/11_final.odb FORCE
	$(content_stamp)
$(HANDOFF_DIR)/cdec_power.txt: $(HANDOFF_STAMPS)/power
	tclsh flow/handoff_power.tcl $(HANDOFF_SIGNOFF)/report.json $(CDEC_BUILD)/11_final.odb $@

$(HANDOFF_DIR)/cdec_grade.tcl: flow/grade.tcl
	@mkdir -p $(@D)
	cp $< $@

# MANIFEST
$(HANDOFF_DIR)/cdec_manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	(echo "# Generated by flow/handoff.mk: the hand-off views of cdec with their size in bytes and sha256, built from"; \
	  echo "# the final database $$(sha256sum < $(CDEC_BUILD)/11_final.odb | cut -d' ' -f1)"; \
	  echo "# by the flow of commit $$(git describe --always --dirty)."; \
	  cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS); do \
	    printf '%s %10d %s\n' "$$(sha256sum < $$view | cut -d' ' -f1)" "$$(stat -c %s $$view)" $$view; \
	  done) > $@

# MODEL CHECK
# Every port arc of each model pair against flat STA of the final database at the same corner and mode. The flat
# side runs in OpenROAD, the models in a one-instance wrapper in a fresh sta session.
HANDOFF_CHECK = $(HANDOFF_DIR)/check
CHECK_MODEL_RUN = env CHECK_NETLIST=$(CDEC_BUILD)/11_final.v CHECK_WRAPPER=$(HANDOFF_CHECK)/wrapper.v \
  sta -no_init -no_splash -exit scripts/check_models.tcl
check_models_pair = CHECK_MODEL_MAX=$(1) CHECK_MODEL_MIN=$(2) CHECK_REFERENCE=$(HANDOFF_CHECK)/flat_$(3).txt

$(HANDOFF_STAMPS)/flat_%: scripts/check_models_flat.tcl scripts/check_models_arcs.tcl $(HANDOFF_TIMING_INPUTS) \
  $(HANDOFF_STAMPS)/11_final.v FORCE
	$(content_stamp)
$(HANDOFF_CHECK)/flat_%.txt: $(HANDOFF_STAMPS)/flat_%
	@mkdir -p $(@D) $(CDEC_BUILD)/logs
	/usr/bin/time -f '%e s, %M kB' -o $(CDEC_BUILD)/logs/check_models_flat_$*.time \
	  env CHECK_CORNER=$(call handoff_corner,$*) CHECK_MODE=$(call handoff_mode,$*) \
	  CHECK_DB=$(CDEC_BUILD)/11_final.odb CHECK_SPEF=$(HANDOFF_DIR)/cdec.spef CHECK_NETLIST=$(CDEC_BUILD)/11_final.v \
	  CHECK_REFERENCE=$@ $(OPENROAD_RUN) scripts/check_models_flat.tcl > $(CDEC_BUILD)/logs/check_models_flat_$*.log 2>&1 || \
	  (tail -20 $(CDEC_BUILD)/logs/check_models_flat_$*.log; rm -f $@; exit 1)
	@echo "check_models flat $*: $$(cat $(CDEC_BUILD)/logs/check_models_flat_$*.time)"

check-models: $(foreach view,$(HANDOFF_TIMING),$(HANDOFF_CHECK)/flat_$(view).txt \
  $(HANDOFF_DIR)/cdec_$(view)_max.lib $(HANDOFF_DIR)/cdec_$(view)_min.lib)
	@failed=""; \
	for view in $(HANDOFF_TIMING); do \
	  env $(call check_models_pair,$(HANDOFF_DIR)/cdec_$${view}_max.lib,$(HANDOFF_DIR)/cdec_$${view}_min.lib,$$view) \
	    $(CHECK_MODEL_RUN) > $(CDEC_BUILD)/logs/check_models_$$view.log 2>&1 || failed="$$failed $$view"; \
	  grep '^check_models' $(CDEC_BUILD)/logs/check_models_$$view.log; \
	done; \
	if [ -n "$$failed" ]; then echo "check-models FAIL:$$failed"; exit 1; fi

# The SS func pair with the first output's late clock-to-output scaled by 1.1 must fail.
check-models-fails: $(HANDOFF_CHECK)/flat_SS_func.txt $(HANDOFF_DIR)/cdec_SS_func_max.lib $(HANDOFF_DIR)/cdec_SS_func_min.lib
	awk -F'"' 'state == 0 && /timing_type : rising_edge;/ {state = 1} \
	  state == 1 && /cell_rise\(/ {state = 2} \
	  state == 2 && /values\(/ {count = split($$2, values, ","); text = ""; \
	    for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] * 1.1); \
	    $$0 = $$1 "\"" text "\"" $$3; state = 3} {print}' $(HANDOFF_DIR)/cdec_SS_func_max.lib > $(HANDOFF_CHECK)/scaled_SS_func_max.lib
	if env $(call check_models_pair,$(HANDOFF_CHECK)/scaled_SS_func_max.lib,$(HANDOFF_DIR)/cdec_SS_func_min.lib,SS_func) \
	  $(CHECK_MODEL_RUN) > $(CDEC_BUILD)/logs/check_models_scaled.log 2>&1; \
	  then echo "check_models passed a model with one arc scaled by 1.1"; exit 1; fi
	grep '^check_models' $(CDEC_BUILD)/logs/check_models_scaled.log
