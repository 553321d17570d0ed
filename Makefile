# ============================================================================
# Makefile : build, test and sign-off targets of nance_dfe
# ============================================================================

SIGNOFF_CONFIG = signoff/nance_dfe.toml
PYTHON        ?= python3

.PHONY: all microcode schedule cases bench early ci
.PHONY: signoff own-checks scan-shift four-state utilization floorplan-final regressor-copy

all: place

include flow/flow.mk

# ============================================================================
# Generated sources
# ============================================================================

# The microcode ROM and the test cases are committed; these targets
# regenerate them from the model. The ROM is run against program order on
# three bursts before it is kept.
microcode:
	$(PYTHON) model/microcode.py --verify 3

# The kernel placement is stored in model/kernel_schedule.txt. This target
# searches it again with the CP-SAT solver of OR-Tools (minutes a period),
# from the last period of KERNEL_PERIODS down to the first.
KERNEL_PERIODS ?= 170 177

schedule:
	$(PYTHON) model/microcode.py --solve $(KERNEL_PERIODS)

cases: microcode
	$(PYTHON) model/make_cases.py

# Precision studies of the model, outside make ci. sweep runs the bit-exact
# datapath against exact RLS over levels, initial energies and forgetting
# factors and fails while any judged burst misses the decision limit;
# sensitivity rounds the update's operation list to ideal mantissas.
STUDY_PROCESSES ?= 8

sweep:
	cd model && $(PYTHON) sweep.py --processes $(STUDY_PROCESSES)

sensitivity:
	cd model && $(PYTHON) sensitivity.py floats --processes $(STUDY_PROCESSES)

# ============================================================================
# Checks
# ============================================================================

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb

# ============================================================================
# Sign-off
# ============================================================================

# Every own check runs even when the command or another check fails, and the
# target fails if any of them does.
OWN_CHECKS = scan-shift four-state utilization floorplan-final clock-tree slices

# The routed base goes through the ECO stage, and the ECO database is the
# one judged and handed off.
signoff:
	$(MAKE) finish
	$(MAKE) eco
	$(MAKE) FLOW_VARIANT=eco views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=eco || status=1; \
	$(MAKE) -k FLOW_VARIANT=eco own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL signoff: the command or an own check failed"; fi; \
	exit $$status

own-checks: $(OWN_CHECKS)

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt

four-state:
	scripts/four_state.sh

utilization:
	FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb FINAL_ODB=$(RESULTS)/6_final.odb \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/utilization.tcl

# Pins, macros, keep-outs, layers and scan cells once more on the routed design
floorplan-final:
	FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb PLACED_ODB=$(RESULTS)/6_final.odb \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

# ============================================================================
# Continuous integration
# ============================================================================

# The regressor address copy in the pair control, proved against its source
# registers (and seen to fail on a copy that steps by two)
regressor-copy:
	scripts/regressor_copy.sh

ci: bench regressor-copy place early check-floorplan
