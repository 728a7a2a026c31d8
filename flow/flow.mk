# SETUP
CDEC_BUILD ?= build/cdec
CDEC_THREADS ?= 4
CDEC_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CDEC_SETTINGS ?= flow/settings.tcl
FLOW_HOME ?= /opt/orfs/flow

ORFS_WORK = $(abspath $(CDEC_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/cdec/base
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(CDEC_THREADS) VERILOG_FILES="$(abspath $(CDEC_RTL))"
OPENROAD_RUN = env CDEC_BUILD=$(CDEC_BUILD) CDEC_SETTINGS=$(CDEC_SETTINGS) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(CDEC_THREADS) -exit

# A stage reruns only when the content of its inputs changes: each stage depends on a checksum file that is
# rewritten only when the checksums differ.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# A stage runs with a log and keeps its database; its time goes into the stage log.
define run_stage
	@mkdir -p $(CDEC_BUILD)/logs
	/usr/bin/time -f '%e s, %M kB' -o $(CDEC_BUILD)/logs/$(1).time \
	  $(OPENROAD_RUN) flow/$(1).tcl > $(CDEC_BUILD)/logs/$(1).log 2>&1 || \
	  (tail -30 $(CDEC_BUILD)/logs/$(1).log; exit 1)
	@echo "$(1): $$(cat $(CDEC_BUILD)/logs/$(1).time)"
endef

.PHONY: FORCE synth scan floorplan pdn global_place place constraints check-floorplan check-floorplan-fails early flow-ci
FORCE:

# SYNTHESIS
$(CDEC_BUILD)/stamps/synth: $(CDEC_RTL) flow/config.mk FORCE
	$(content_stamp)

$(CDEC_BUILD)/1_synth.v: $(CDEC_BUILD)/stamps/synth
	@mkdir -p $(CDEC_BUILD)/logs
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/clock_period.txt
	/usr/bin/time -f '%e s, %M kB' -o $(CDEC_BUILD)/logs/synth.time \
	  $(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v > $(CDEC_BUILD)/logs/synth.log 2>&1 || \
	  (tail -30 $(CDEC_BUILD)/logs/synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/cdec/base/synth_stat.txt $(CDEC_BUILD)/1_synth_stat.txt
	@echo "synth: $$(cat $(CDEC_BUILD)/logs/synth.time)"

synth: $(CDEC_BUILD)/1_synth.v

# OPENROAD STAGES
STAGE_COMMON = flow/common.tcl $(CDEC_SETTINGS)

$(CDEC_BUILD)/stamps/modules: flow/modules.tcl $(STAGE_COMMON) $(CDEC_BUILD)/1_synth.v FORCE
	$(content_stamp)
$(CDEC_BUILD)/2_modules.tcl: $(CDEC_BUILD)/stamps/modules
	$(call run_stage,modules)

$(CDEC_BUILD)/stamps/scan: flow/scan.tcl $(STAGE_COMMON) $(CDEC_BUILD)/1_synth.v $(CDEC_BUILD)/2_modules.tcl FORCE
	$(content_stamp)
$(CDEC_BUILD)/2_scan.odb: $(CDEC_BUILD)/stamps/scan
	$(call run_stage,scan)

$(CDEC_BUILD)/stamps/floorplan: flow/floorplan.tcl $(STAGE_COMMON) $(CDEC_BUILD)/2_scan.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/3_floorplan.odb: $(CDEC_BUILD)/stamps/floorplan
	$(call run_stage,floorplan)

$(CDEC_BUILD)/stamps/pdn: flow/pdn.tcl $(STAGE_COMMON) $(CDEC_BUILD)/3_floorplan.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/4_pdn.odb: $(CDEC_BUILD)/stamps/pdn
	$(call run_stage,pdn)

$(CDEC_BUILD)/stamps/global_place: flow/global_place.tcl flow/cdec.sdc flow/grade.tcl $(STAGE_COMMON) $(CDEC_BUILD)/4_pdn.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/5_global_place.odb: $(CDEC_BUILD)/stamps/global_place
	$(call run_stage,global_place)

$(CDEC_BUILD)/stamps/place: flow/place.tcl flow/cdec.sdc flow/grade.tcl $(STAGE_COMMON) $(CDEC_BUILD)/5_global_place.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/6_place.odb: $(CDEC_BUILD)/stamps/place
	$(call run_stage,place)

scan: $(CDEC_BUILD)/2_scan.odb
floorplan: $(CDEC_BUILD)/3_floorplan.odb
pdn: $(CDEC_BUILD)/4_pdn.odb
global_place: $(CDEC_BUILD)/5_global_place.odb
place: $(CDEC_BUILD)/6_place.odb constraints

# CONSTRAINT CHECKS
$(CDEC_BUILD)/stamps/constraints: flow/constraints.tcl flow/cdec.sdc flow/grade.tcl $(STAGE_COMMON) $(CDEC_BUILD)/6_place.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/logs/constraints.done: $(CDEC_BUILD)/stamps/constraints
	CDEC_MODE=func $(OPENROAD_RUN) flow/constraints.tcl > $(CDEC_BUILD)/logs/constraints_func.log 2>&1 || \
	  (tail -30 $(CDEC_BUILD)/logs/constraints_func.log; exit 1)
	CDEC_MODE=shift $(OPENROAD_RUN) flow/constraints.tcl > $(CDEC_BUILD)/logs/constraints_shift.log 2>&1 || \
	  (tail -30 $(CDEC_BUILD)/logs/constraints_shift.log; exit 1)
	touch $@

constraints: $(CDEC_BUILD)/logs/constraints.done

# FLOORPLAN AND SCAN TARGETS
CHECK_DB ?= $(CDEC_BUILD)/6_place.odb
CHECK_RUN = env FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(CDEC_THREADS) -exit scripts/check_floorplan.tcl

check-floorplan: $(CDEC_BUILD)/6_place.odb
	env CHECK_DB=$(CHECK_DB) CDEC_SETTINGS=$(CDEC_SETTINGS) $(CHECK_RUN)

# The same check on settings whose signal layers reach M8 must fail.
check-floorplan-fails: $(CDEC_BUILD)/6_place.odb
	sed 's/^set signal_layers .*/set signal_layers {M1 M8}/' $(CDEC_SETTINGS) > $(CDEC_BUILD)/wrong_layer_settings.tcl
	if env CHECK_DB=$(CHECK_DB) CDEC_SETTINGS=$(CDEC_BUILD)/wrong_layer_settings.tcl $(CHECK_RUN); \
	  then echo "check_floorplan passed settings with a wrong layer"; exit 1; fi

# EARLY SIGN-OFF
early: $(CDEC_BUILD)/6_place.odb
	signoff run signoff/cdec.toml --early $(CDEC_BUILD)/6_place.odb

flow-ci: place check-floorplan early
