SIGNOFF ?= signoff
CONFIG := signoff/cdec.toml
PYTHON ?= python3

.PHONY: all test ci cases early check-floorplan signoff

all: test

# CHECKS RUN ON EVERY LANDING
test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

ci: test place check-floorplan early

# TEST CASES FROM THE REFERENCE MODEL
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# PHYSICAL FLOW
-include flow/flow.mk
include tests/unit/unit.mk

# FULL SIGN-OFF FROM A CLEAN BUILD
signoff: final
	$(SIGNOFF) run $(CONFIG)
