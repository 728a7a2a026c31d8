# SETUP
IR_BUILD ?= $(CDEC_BUILD)/ir_placed
IR_PLACED_DB ?= $(CDEC_BUILD)/6_place.odb
IR_PDN ?= flow/pdn.tcl
IR_SOURCES ?= signoff/cdec.bumps_pads.toml
IR_TOTAL_POWER ?= 0.1254
IR_POWER_TABLE ?= build/signoff/cdec/power/instances.tsv
IR_LIMIT ?= 1.8
IR_REFERENCE_COMMIT ?= 821eb9f
PDN_CHECK_BAD_DB ?= $(CDEC_BUILD)/pdn_check_fails/4_pdn.odb

.PHONY: ir-placed ir-placed-reference ir-signoff-map pdn-check pdn-check-fails

# STATIC IR DROP BEFORE ROUTING
# An estimate on a placed copy: the copy loses its supply wires, the grid script builds its grid again on the
# placed cells, and OpenROAD's solver takes the bump pads as sources. The placed database is an input and is never
# rebuilt here.
define ir_placed_run
	@test -f $(IR_PLACED_DB) || (echo "ir: no database $(IR_PLACED_DB)"; exit 1)
	@test -f $(IR_POWER_TABLE) || (echo "ir: no instance power table $(IR_POWER_TABLE)"; exit 1)
	@mkdir -p $(1)/out $(CDEC_BUILD)/logs
	env IR_PLACED_DB=$(IR_PLACED_DB) IR_BARE_DB=$(1)/3_floorplan.odb openroad -no_init -no_splash -exit \
	  flow/ir_strip.tcl > $(CDEC_BUILD)/logs/$(3)_strip.log 2>&1 || (tail -20 $(CDEC_BUILD)/logs/$(3)_strip.log; exit 1)
	env CDEC_BUILD=$(1) CDEC_SETTINGS=$(CDEC_SETTINGS) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash \
	  -threads $(CDEC_THREADS) -exit $(2) > $(CDEC_BUILD)/logs/$(3)_pdn.log 2>&1 || \
	  (tail -20 $(CDEC_BUILD)/logs/$(3)_pdn.log; exit 1)
	/usr/bin/time -f '%e s, %M kB' -o $(CDEC_BUILD)/logs/$(3).time env IR_DB=$(1)/4_pdn.odb IR_OUT=$(1)/out \
	  IR_SOURCES=$(4) IR_TOTAL_POWER=$(IR_TOTAL_POWER) IR_POWER_TABLE=$(IR_POWER_TABLE) $(OPENROAD_RUN) \
	  flow/ir_placed.tcl > $(CDEC_BUILD)/logs/$(3).log 2>&1 || (tail -20 $(CDEC_BUILD)/logs/$(3).log; exit 1)
	grep '^ir:\|Worstcase IR drop\|Percentage drop' $(CDEC_BUILD)/logs/$(3).log
	$(PYTHON_EXE) flow/ir_picture.py --voltages $(1)/out --sources $(4) \
	  --limit $(IR_LIMIT) --out $(1)/out
endef

ir-placed:
	$(call ir_placed_run,$(IR_BUILD),$(IR_PDN),ir_placed,$(IR_SOURCES))

# The map of sign-off's own drop: the voltages that its ir check wrote in the last full run, over the die, notch
# and macro outlines that make ir-placed writes (the outline is frozen).
IR_SIGNOFF ?= $(dir $(CDEC_BUILD))signoff/cdec/ir
ir-signoff-map:
	@test -f $(IR_SIGNOFF)/VDD.voltage.csv -a -f $(IR_SIGNOFF)/VSS.voltage.csv || \
	  (echo "ir: no sign-off voltages in $(IR_SIGNOFF)"; exit 1)
	@test -f $(IR_BUILD)/out/boxes.txt || (echo "ir: no $(IR_BUILD)/out/boxes.txt; run make ir-placed"; exit 1)
	@mkdir -p $(CDEC_BUILD)/ir_signoff
	cp $(IR_SIGNOFF)/VDD.voltage.csv $(IR_SIGNOFF)/VSS.voltage.csv $(IR_BUILD)/out/boxes.txt $(CDEC_BUILD)/ir_signoff/
	$(PYTHON_EXE) flow/ir_picture.py --voltages $(CDEC_BUILD)/ir_signoff --sources $(IR_SOURCES) --limit 2 \
	  --out $(CDEC_BUILD)/ir_signoff

# The grid and the bump map of the commit that the routed database of the full sign-off run was built with, so
# that the estimate can be held against sign-off's own figures for it.
ir-placed-reference:
	@mkdir -p $(IR_BUILD)_reference
	git show $(IR_REFERENCE_COMMIT):flow/pdn.tcl > $(IR_BUILD)_reference/pdn.tcl
	git show $(IR_REFERENCE_COMMIT):signoff/cdec.bumps_pads.toml > $(IR_BUILD)_reference/bumps_pads.toml
	$(call ir_placed_run,$(IR_BUILD)_reference,$(IR_BUILD)_reference/pdn.tcl,ir_placed_reference,$(IR_BUILD)_reference/bumps_pads.toml)

# MACRO SUPPLY VIAS
# The grid stage runs the via check on its own grid. Here it runs alone on a database, and on the reference
# commit's grid, whose M5 straps meet a bank's M4 stripes once or twice, it must fail.
pdn-check:
	@test -f $(CDEC_BUILD)/4_pdn.odb || (echo "pdn: no database $(CDEC_BUILD)/4_pdn.odb"; exit 1)
	env CDEC_PDN_CHECK_DB=$(CDEC_BUILD)/4_pdn.odb $(OPENROAD_RUN) flow/pdn.tcl

$(CDEC_BUILD)/pdn_check_fails/4_pdn.odb:
	@test -f $(CDEC_BUILD)/3_floorplan.odb || (echo "pdn: no database $(CDEC_BUILD)/3_floorplan.odb"; exit 1)
	@mkdir -p $(@D)
	git show $(IR_REFERENCE_COMMIT):flow/pdn.tcl > $(@D)/pdn.tcl
	ln -sf $(abspath $(CDEC_BUILD))/3_floorplan.odb $(@D)/3_floorplan.odb
	env CDEC_BUILD=$(@D) CDEC_SETTINGS=$(CDEC_SETTINGS) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash \
	  -threads $(CDEC_THREADS) -exit $(@D)/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

pdn-check-fails: $(PDN_CHECK_BAD_DB)
	if env CDEC_PDN_CHECK_DB=$(PDN_CHECK_BAD_DB) $(OPENROAD_RUN) flow/pdn.tcl > $(CDEC_BUILD)/logs/pdn_check_fails.log 2>&1; \
	  then tail -30 $(CDEC_BUILD)/logs/pdn_check_fails.log; echo "pdn check passed a grid with too few macro vias"; exit 1; fi
	grep 'fewer than' $(CDEC_BUILD)/logs/pdn_check_fails.log
