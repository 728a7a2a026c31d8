SIGNOFF ?= signoff
CONFIG := signoff/cdec.toml
PYTHON ?= python3

.PHONY: all test ci cases check-cells check-cells-fails signoff

all: test

# CHECKS RUN ON EVERY LANDING
test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

ci: test check-annex-f check-annex-f-fails place check-floorplan check-cells early

# TEST CASES FROM THE REFERENCE MODEL
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# LDPC BASE MATRICES AGAINST IEEE STD 802.11-2012, ANNEX F
# Every entry of the RTL's and the model's twelve matrices against the standard's, typed in tests/fixtures.
ANNEX_F_BAD = build/annex_f
.PHONY: check-annex-f check-annex-f-fails
check-annex-f:
	$(PYTHON) scripts/check_annex_f.py --table tests/fixtures/annex_f_base_matrices.txt --rtl rtl/cdec_layer_seq.sv \
	  --model model/ldpc.py

# The RTL and then the model with N = 1296 rate 2/3, layer 3, column block 10 at 23 in place of 22 must each fail.
check-annex-f-fails:
	@mkdir -p $(ANNEX_F_BAD)
	sed "s/7'd26,  NONE,  NONE, 7'd22,  NONE,  NONE, 7'd46/7'd26,  NONE,  NONE, 7'd23,  NONE,  NONE, 7'd46/" \
	  rtl/cdec_layer_seq.sv > $(ANNEX_F_BAD)/cdec_layer_seq.sv
	sed "s/(20, 33, 48,  _,  4, 13,  _, 26,  _,  _, 22,/(20, 33, 48,  _,  4, 13,  _, 26,  _,  _, 23,/" \
	  model/ldpc.py > $(ANNEX_F_BAD)/ldpc.py
	! cmp -s rtl/cdec_layer_seq.sv $(ANNEX_F_BAD)/cdec_layer_seq.sv
	! cmp -s model/ldpc.py $(ANNEX_F_BAD)/ldpc.py
	if $(PYTHON) scripts/check_annex_f.py --rtl $(ANNEX_F_BAD)/cdec_layer_seq.sv; \
	  then echo "check_annex_f passed an RTL table with a wrong entry"; exit 1; fi
	if $(PYTHON) scripts/check_annex_f.py --model $(ANNEX_F_BAD)/ldpc.py; \
	  then echo "check_annex_f passed a model table with a wrong entry"; exit 1; fi

# PHYSICAL FLOW
-include flow/flow.mk
-include flow/power.mk
-include flow/handoff.mk
include tests/unit/unit.mk
include scripts/checks.mk

# PLACED CELLS AND SLVT SHARE
CELLS_DB ?= build/cdec/6_place.odb

check-cells: $(CELLS_DB)
	env CHECK_DB=$(CELLS_DB) openroad -no_init -no_splash -exit scripts/check_cells.tcl

# Against the requirements' estimate of 50,000 cells, with no pending file, the count is a miss and the check must fail.
check-cells-fails: $(CELLS_DB)
	if env CHECK_DB=$(CELLS_DB) CHECK_PENDING=/dev/null CHECK_PLANNED=50000 openroad -no_init -no_splash -exit scripts/check_cells.tcl; \
	  then echo "check_cells passed a missed cell count"; exit 1; fi

# WORST PATHS OF A SIGN-OFF RUN
# Cuts the worst setup and hold path of each mode and corner from the last run's timing reports, for a run record.
PATHS_TIMING ?= build/signoff/cdec/timing
PATHS_OUT ?= build/signoff/worst_paths.txt
PATHS_TITLE ?= Worst setup and hold path of each mode at SS and FF, cut from $(PATHS_TIMING) by scripts/path_excerpts.py. Times in ns.
.PHONY: signoff-paths
signoff-paths:
	$(PYTHON) scripts/path_excerpts.py --timing $(PATHS_TIMING) --title "$(PATHS_TITLE)" --out $(PATHS_OUT)

# FULL SIGN-OFF FROM A CLEAN BUILD
# The sign-off command and the own checks run side by side on the final database, each with its log and time; either
# failure fails the target. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 10
SIGNOFF_ARGS ?=
signoff: final
	@mkdir -p $(CDEC_BUILD)/logs
	status=0; \
	/usr/bin/time -f '%e s, %M kB' -o $(CDEC_BUILD)/logs/signoff_run.time \
	  $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(CDEC_BUILD)/logs/signoff_run.log 2>&1 & run=$$!; \
	/usr/bin/time -f '%e s, %M kB' -o $(CDEC_BUILD)/logs/own_checks.time \
	  $(MAKE) --no-print-directory own-checks > $(CDEC_BUILD)/logs/own_checks.log 2>&1 || status=1; \
	wait $$run || status=1; \
	tail -40 $(CDEC_BUILD)/logs/signoff_run.log; tail -3 $(CDEC_BUILD)/logs/own_checks.log; \
	echo "signoff run: $$(cat $(CDEC_BUILD)/logs/signoff_run.time); own checks: $$(cat $(CDEC_BUILD)/logs/own_checks.time)"; \
	exit $$status
