# SETUP
CDEC_BUILD ?= build/cdec
CDEC_THREADS ?= 4
CDEC_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CDEC_SETTINGS ?= flow/settings.tcl
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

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
# The optional second argument names the log, the third sets variables for the stage.
define run_stage
	@mkdir -p $(CDEC_BUILD)/logs
	/usr/bin/time -f '%e s, %M kB' -o $(CDEC_BUILD)/logs/$(or $(2),$(1)).time \
	  env $(3) $(OPENROAD_RUN) flow/$(1).tcl > $(CDEC_BUILD)/logs/$(or $(2),$(1)).log 2>&1 || \
	  (tail -30 $(CDEC_BUILD)/logs/$(or $(2),$(1)).log; exit 1)
	@echo "$(or $(2),$(1)): $$(cat $(CDEC_BUILD)/logs/$(or $(2),$(1)).time)"
endef

.PHONY: FORCE picture bumps ir-points synth scan floorplan pdn global_place place cts stitch repair global_route route_tree route_held route eco final constraints check-floorplan check-floorplan-fails early flow-ci
FORCE:

# SYNTHESIS
$(CDEC_BUILD)/stamps/synth: $(CDEC_RTL) flow/config.mk $(wildcard flow/synth.tcl) FORCE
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

$(CDEC_BUILD)/stamps/cts: flow/cts.tcl flow/cdec.sdc flow/grade.tcl $(STAGE_COMMON) $(CDEC_BUILD)/6_place.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/7_cts_tree.odb: $(CDEC_BUILD)/stamps/cts
	$(call run_stage,cts)

$(CDEC_BUILD)/stamps/stitch: flow/stitch.tcl $(STAGE_COMMON) $(CDEC_BUILD)/7_cts_tree.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/7_stitch.odb: $(CDEC_BUILD)/stamps/stitch
	$(call run_stage,stitch)

# Timing repair after the tree runs once at each corner, slow first, each in a session of its own.
$(CDEC_BUILD)/stamps/repair_slow: flow/repair.tcl flow/cdec.sdc flow/grade.tcl $(STAGE_COMMON) $(CDEC_BUILD)/7_stitch.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/8_cts_slow.odb: $(CDEC_BUILD)/stamps/repair_slow
	$(call run_stage,repair,repair_slow,CDEC_CORNER=slow)

$(CDEC_BUILD)/stamps/repair_fast: flow/repair.tcl flow/cdec.sdc flow/grade.tcl $(STAGE_COMMON) $(CDEC_BUILD)/8_cts_slow.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/8_cts.odb: $(CDEC_BUILD)/stamps/repair_fast
	$(call run_stage,repair,repair_fast,CDEC_CORNER=fast)

# Global route and its repair run once at each corner, slow first, each in a session of its own.
$(CDEC_BUILD)/stamps/global_route_slow: flow/global_route.tcl flow/cdec.sdc flow/grade.tcl $(STAGE_COMMON) $(CDEC_BUILD)/8_cts.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/9_global_route_slow.odb: $(CDEC_BUILD)/stamps/global_route_slow
	$(call run_stage,global_route,global_route_slow,CDEC_CORNER=slow)

$(CDEC_BUILD)/stamps/global_route: flow/global_route.tcl flow/cdec.sdc flow/grade.tcl $(STAGE_COMMON) \
  $(CDEC_BUILD)/9_global_route_slow.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/9_global_route.odb: $(CDEC_BUILD)/stamps/global_route
	$(call run_stage,global_route,global_route_fast,CDEC_CORNER=fast)

# TREE NETS FIRST (probes, not in the chain)
# flow/route_tree.tcl routes the tree nets above the leaf buffers in detail alone, with M2 to M4 closed outside
# windows round their pins, and writes 10_route_tree.odb, which make clock-layers-trace TRACE_DB=... reads. Detailed
# routing of the rest round those wires read back as plain nets stalled at 555 violations, M1 and M2 spacing
# (runs/2026-12-22-tree-first.rst). flow/route_held.tcl routes the rest round them held as fixed shapes and writes
# 10_route_held.odb: no violation in the router's view, but sign-off's routing and drc fail on 281 violations and
# 35 markers between tree nets and other nets (runs/2026-12-23-tree-held.rst); read back with guides over their
# own wires (make route-guided-probe), the router kept the wires and their markers (runs/2026-12-23-tree-guided.rst).
# So the routing stage reads the global route.
$(CDEC_BUILD)/stamps/route_tree: flow/route_tree.tcl $(STAGE_COMMON) $(CDEC_BUILD)/9_global_route.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/10_route_tree.odb: $(CDEC_BUILD)/stamps/route_tree | route-swap
	$(call run_stage,route_tree,route_tree,CDEC_ROUTE_THREADS=$(CDEC_ROUTE_THREADS))

$(CDEC_BUILD)/stamps/route_held: flow/route_held.tcl $(STAGE_COMMON) $(CDEC_BUILD)/10_route_tree.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/10_route_held.odb: $(CDEC_BUILD)/stamps/route_held | route-swap
	$(call run_stage,route_held,route_held,CDEC_ROUTE_THREADS=$(CDEC_ROUTE_THREADS))

$(CDEC_BUILD)/stamps/route: flow/route.tcl $(STAGE_COMMON) $(CDEC_BUILD)/9_global_route.odb FORCE
	$(content_stamp)
# Detailed routing runs on a fixed thread count of its own, since its result depends on it. Its memory grows with
# the area that the first round has covered, not with the threads: 17.5 GB at a tenth of that round on six threads
# and 17.0 GB on three, on the first routed database. It peaked at 46.7 GB there, so the stage runs on 12 threads
# with swap beside the memory.
CDEC_ROUTE_THREADS ?= 12
$(CDEC_BUILD)/10_route.odb: $(CDEC_BUILD)/stamps/route | route-swap
	$(call run_stage,route,route,CDEC_ROUTE_THREADS=$(CDEC_ROUTE_THREADS))

# SWAP FOR DETAILED ROUTING
# At six threads the router peaked at 46.7 GB on the first routed database, over the 48 GB machine's free memory,
# so the routing stages make sure of 64 GB of memory and swap together. Short of that, they add a swap file of
# 32 GB under /var/cache (as root); a machine where that can't be done stops here.
ROUTE_SWAP_FILE ?= /var/cache/cdec-route.swap
ROUTE_MEMORY_KB ?= 67108864

.PHONY: route-swap
route-swap:
	@total=$$(awk '/^(MemTotal|SwapTotal):/ {sum += $$2} END {print sum}' /proc/meminfo); \
	if [ $$total -ge $(ROUTE_MEMORY_KB) ]; then echo "route-swap: $$total kB of memory and swap"; \
	else echo "route-swap: $$total kB of memory and swap, adding 32 GB in $(ROUTE_SWAP_FILE)"; \
	  fallocate -l 32G $(ROUTE_SWAP_FILE) && chmod 600 $(ROUTE_SWAP_FILE) && mkswap $(ROUTE_SWAP_FILE) && \
	  swapon $(ROUTE_SWAP_FILE); fi

# ROUTER MEMORY PROBE
# The first round of detailed routing on the global-route database under jemalloc's sampling heap profiler (Debian's
# libjemalloc2), stopped after ROUTE_PROBE_MINUTES, and the live memory of its last profile by owner
# (scripts/route_heap.py). The stop by timeout is expected; a probe that wrote no profile fails.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_PROBE_THREADS ?= 3
ROUTE_PROBE_MINUTES ?= 25
ROUTE_PROBE = $(CDEC_BUILD)/route_probe
.PHONY: route-heap-profile
route-heap-profile: $(CDEC_BUILD)/9_global_route.odb
	test -f $(JEMALLOC)
	rm -rf $(ROUTE_PROBE) && mkdir -p $(ROUTE_PROBE)
	-timeout $(ROUTE_PROBE_MINUTES)m env LD_PRELOAD=$(JEMALLOC) ROUTE_PROBE_THREADS=$(ROUTE_PROBE_THREADS) \
	  MALLOC_CONF=prof:true,lg_prof_sample:20,lg_prof_interval:34,prof_prefix:$(ROUTE_PROBE)/heap \
	  $(OPENROAD_RUN) flow/route_probe.tcl > $(ROUTE_PROBE)/route_probe.log 2>&1
	last=$$(ls -t $(ROUTE_PROBE)/heap*.heap | head -1) && test -n "$$last" && \
	  python3 scripts/route_heap.py --top 10 $$last | tee $(ROUTE_PROBE)/owners.txt
	grep -E "Completing|elapsed time" $(ROUTE_PROBE)/route_probe.log | tail -2

# TREE WIRES READ BACK (a probe)
# The router's first round on the tree stage's database with nothing else to route: what it finds on the tree nets'
# wires when it reads them back as plain nets (flow/route_reread_probe.tcl).
REREAD_REPORT ?= $(CDEC_BUILD)/reports/route_reread_drc.rpt
.PHONY: route-reread-probe
route-reread-probe: $(CDEC_BUILD)/10_route_tree.odb
	@mkdir -p $(dir $(REREAD_REPORT))
	env REREAD_REPORT=$(abspath $(REREAD_REPORT)) CDEC_ROUTE_THREADS=$(CDEC_ROUTE_THREADS) \
	  $(OPENROAD_RUN) flow/route_reread_probe.tcl > $(CDEC_BUILD)/logs/route_reread_probe.log 2>&1
	grep -A3 "DRT-0199" $(CDEC_BUILD)/logs/route_reread_probe.log

# TREE WIRES READ BACK WITH GUIDES (a probe)
# flow/route_guided.tcl with the other nets marked special: the tree nets' wires read back as plain nets with guides
# over their own wires and pins, and CDEC_GUIDED_ITER rounds of the router on them alone. Its database goes to make
# clock-layers-trace TRACE_DB=...; the rounds' violations are in the log. It found the same 549 markers in each of
# two rounds and took no tree wire up (runs/2026-12-23-tree-guided.rst).
CDEC_GUIDED_ITER ?= 6
.PHONY: route-guided-probe
route-guided-probe: $(CDEC_BUILD)/10_route_tree.odb | route-swap
	$(call run_stage,route_guided,route_guided_probe,CDEC_ROUTE_THREADS=$(CDEC_ROUTE_THREADS) CDEC_GUIDED_PROBE=1 CDEC_GUIDED_ITER=$(CDEC_GUIDED_ITER))
	grep -E "^route:|Number of violations" $(CDEC_BUILD)/logs/route_guided_probe.log

# ECO ON THE ROUTED DATABASE
# Slew and hold are repaired on the extracted wires, at each corner in a session of its own, and the changed nets are
# routed again; fill and the final outputs read the ECO's routed database.
# Each session reads the wires as a SPEF from an extraction of its own, which leaves the database untouched.
define extract_stage
	@mkdir -p $(CDEC_BUILD)/logs
	env CHECK_DB=$(CDEC_BUILD)/$(1).odb CHECK_SPEF=$(CDEC_BUILD)/$(1).spef $(OPENROAD_RUN) scripts/extract_parasitics.tcl \
	  > $(CDEC_BUILD)/logs/extract_$(1).log 2>&1 || (tail -20 $(CDEC_BUILD)/logs/extract_$(1).log; exit 1)
endef

$(CDEC_BUILD)/stamps/extract_route: scripts/extract_parasitics.tcl $(STAGE_COMMON) $(CDEC_BUILD)/10_route.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/10_route.spef: $(CDEC_BUILD)/stamps/extract_route
	$(call extract_stage,10_route)

$(CDEC_BUILD)/stamps/eco_slow: flow/eco.tcl flow/eco_settings.tcl flow/cdec.sdc flow/grade.tcl $(STAGE_COMMON) $(CDEC_BUILD)/10_route.odb \
  $(CDEC_BUILD)/10_route.spef FORCE
	$(content_stamp)
$(CDEC_BUILD)/10_eco_slow.odb: $(CDEC_BUILD)/stamps/eco_slow
	$(call run_stage,eco,eco_slow,CDEC_CORNER=slow)

$(CDEC_BUILD)/stamps/extract_eco_slow: scripts/extract_parasitics.tcl $(STAGE_COMMON) $(CDEC_BUILD)/10_eco_slow.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/10_eco_slow.spef: $(CDEC_BUILD)/stamps/extract_eco_slow
	$(call extract_stage,10_eco_slow)

$(CDEC_BUILD)/stamps/eco_fast: flow/eco.tcl flow/eco_settings.tcl flow/cdec.sdc flow/grade.tcl $(STAGE_COMMON) $(CDEC_BUILD)/10_eco_slow.odb \
  $(CDEC_BUILD)/10_eco_slow.spef FORCE
	$(content_stamp)
$(CDEC_BUILD)/10_eco_repair.odb: $(CDEC_BUILD)/stamps/eco_fast
	$(call run_stage,eco,eco_fast,CDEC_CORNER=fast)

$(CDEC_BUILD)/stamps/eco_route: flow/eco_route.tcl flow/eco_settings.tcl $(STAGE_COMMON) $(CDEC_BUILD)/10_eco_repair.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/10_eco.odb: $(CDEC_BUILD)/stamps/eco_route | route-swap
	$(call run_stage,eco_route,eco_route,CDEC_ROUTE_THREADS=$(CDEC_ROUTE_THREADS))

$(CDEC_BUILD)/stamps/final: flow/final.tcl $(STAGE_COMMON) $(CDEC_BUILD)/10_eco.odb FORCE
	$(content_stamp)
$(CDEC_BUILD)/11_final.odb: $(CDEC_BUILD)/stamps/final
	$(call run_stage,final)

# GDS
# KLayout streams the final DEF with the cells' and macros' layouts; the technology file names the LEFs from the
# DEF's folder. The macros are abstracts with no layout of their own, which GDS_ALLOW_EMPTY accepts.
KLAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
KLAYOUT_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(CDEC_BUILD)/11_final.gds: $(CDEC_BUILD)/11_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(CDEC_BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(CDEC_BUILD)) \
	  > $(CDEC_BUILD)/logs/gds.log 2>&1
	env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=cdec -rd in_def=$(CDEC_BUILD)/11_final.def \
	  -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(CDEC_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  >> $(CDEC_BUILD)/logs/gds.log 2>&1 || (tail -20 $(CDEC_BUILD)/logs/gds.log; exit 1)

cts: $(CDEC_BUILD)/7_cts_tree.odb
stitch: $(CDEC_BUILD)/7_stitch.odb
repair: $(CDEC_BUILD)/8_cts.odb
global_route: $(CDEC_BUILD)/9_global_route.odb
route_tree: $(CDEC_BUILD)/10_route_tree.odb
route_held: $(CDEC_BUILD)/10_route_held.odb
route: $(CDEC_BUILD)/10_route.odb
eco: $(CDEC_BUILD)/10_eco.odb
final: $(CDEC_BUILD)/11_final.odb $(CDEC_BUILD)/11_final.gds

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

# BUMP MAP
# The supply sources of the IR-drop check, from the power grid's M9 straps: pads for sign-off, points for comparison.
bumps: $(CDEC_BUILD)/4_pdn.odb
	$(OPENROAD_RUN) flow/bumps.tcl

# The drop with one source point a bump, for comparison with the pad model that sign-off uses.
ir-points: $(CDEC_BUILD)/11_final.odb
	sed 's|signoff/cdec.bumps_pads.toml|signoff/cdec.bumps_points.toml|' signoff/cdec.toml > $(CDEC_BUILD)/cdec_points.toml
	grep -q cdec.bumps_points.toml $(CDEC_BUILD)/cdec_points.toml
	signoff run $(CDEC_BUILD)/cdec_points.toml --only power,ir --out build/signoff/ir_points

# FLOORPLAN AND SCAN TARGETS
CHECK_DB ?= $(CDEC_BUILD)/6_place.odb
CHECK_RUN = env FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(CDEC_THREADS) -exit scripts/check_floorplan.tcl

check-floorplan: $(CDEC_BUILD)/6_place.odb
	env CHECK_DB=$(CHECK_DB) CDEC_SETTINGS=$(CDEC_SETTINGS) $(CHECK_RUN)

# The same check on settings whose signal layers reach M8, and on a copy of the database with CH0 turned R90,
# must fail.
check-floorplan-fails: $(CDEC_BUILD)/6_place.odb
	sed 's/^set signal_layers .*/set signal_layers {M1 M8}/' $(CDEC_SETTINGS) > $(CDEC_BUILD)/wrong_layer_settings.tcl
	if env CHECK_DB=$(CHECK_DB) CDEC_SETTINGS=$(CDEC_BUILD)/wrong_layer_settings.tcl $(CHECK_RUN); \
	  then echo "check_floorplan passed settings with a wrong layer"; exit 1; fi
	env CHECK_DB=$(CHECK_DB) TURNED_DB=$(CDEC_BUILD)/turned_ch0.odb openroad -no_init -no_splash -exit scripts/turn_ch0.tcl
	if env CHECK_DB=$(CDEC_BUILD)/turned_ch0.odb CDEC_SETTINGS=$(CDEC_SETTINGS) $(CHECK_RUN); \
	  then echo "check_floorplan passed a turned CH0"; exit 1; fi

# EARLY SIGN-OFF
early: $(CDEC_BUILD)/6_place.odb
	signoff run signoff/cdec.toml --early $(CDEC_BUILD)/6_place.odb

flow-ci: place check-floorplan early

# LAYOUT PICTURE
# Cells coloured by unit or block, macros black, the notch grey.
PICTURE_DB ?= $(CDEC_BUILD)/11_final.odb
picture: $(PICTURE_DB)
	env PICTURE_DB=$(PICTURE_DB) PICTURE_LIST=$(CDEC_BUILD)/layout_boxes.txt openroad -no_init -no_splash -exit \
	  flow/picture.tcl > $(CDEC_BUILD)/logs/picture.log 2>&1 || (tail -20 $(CDEC_BUILD)/logs/picture.log; exit 1)
	$(PYTHON_EXE) flow/picture.py $(CDEC_BUILD)/layout_boxes.txt $(CDEC_BUILD)/layout.png
