# ============================================================================
# flow.mk : make targets for the ORFS stages of nance_dfe
# ============================================================================

FLOW_VARIANT ?= base
WORK_HOME    ?= $(CURDIR)/build/flow
NUM_CORES    ?= 4

ORFS = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/nance_dfe/$(FLOW_VARIANT)

.PHONY: synth floorplan place cts route finish check-floorplan
.PHONY: redo-synth redo-floorplan redo-place redo-cts

# ============================================================================
# Stages
# ============================================================================

synth floorplan place cts route finish:
	$(ORFS) $@

redo-synth redo-floorplan redo-place redo-cts:
	$(ORFS) clean_$(subst redo-,,$@)
	$(ORFS) $(subst redo-,,$@)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

check-floorplan: place
	FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl
