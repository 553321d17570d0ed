# ============================================================================
# Makefile : build, test and sign-off targets of nance_dfe
# ============================================================================

SIGNOFF_CONFIG = signoff/nance_dfe.toml
PYTHON        ?= python3

.PHONY: all microcode cases bench early ci

all: place

include flow/flow.mk

# ============================================================================
# Generated sources
# ============================================================================

# The microcode ROM and the test cases are committed; these targets
# regenerate them from the model.
microcode:
	$(PYTHON) model/microcode.py

cases: microcode
	$(PYTHON) model/make_cases.py

# ============================================================================
# Checks
# ============================================================================

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb

# ============================================================================
# Continuous integration
# ============================================================================

ci: bench place early check-floorplan
