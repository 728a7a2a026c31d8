SIGNOFF ?= signoff
CONFIG := signoff/cdec.toml
PYTHON ?= python3

.PHONY: all test ci cases check-cells check-cells-fails signoff

all: test

# CHECKS RUN ON EVERY LANDING
test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

ci: test place check-floorplan check-cells early

# TEST CASES FROM THE REFERENCE MODEL
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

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

# FULL SIGN-OFF FROM A CLEAN BUILD
# The own checks run even when the sign-off command fails, and either failure fails the target.
signoff: final
	status=0; $(SIGNOFF) run $(CONFIG) || status=1; $(MAKE) own-checks || status=1; exit $$status
