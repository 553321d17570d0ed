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
.PHONY: redo-synth redo-floorplan redo-place redo-cts redo-route redo-finish
.PHONY: views eco clock-tree slices power-sources

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Port budget helper of the installed sign-off command, read by the SDC
export SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)

# ============================================================================
# Stages
# ============================================================================

synth floorplan place cts route finish:
	$(ORFS) $@

redo-synth redo-floorplan redo-place redo-cts redo-route redo-finish:
	$(ORFS) clean_$(subst redo-,,$@)
	$(ORFS) $(subst redo-,,$@)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

check-floorplan: place
	FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, final netlist and SDC come from the finish stage, or from the ECO.
# Parasitics, timing views and the abstract are written one corner a session.
views: $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef \
       $(RESULTS)/nance_dfe_slow.lib $(RESULTS)/nance_dfe_fast.lib $(RESULTS)/nance_dfe.lef

$(RESULTS)/6_final_%.spef: $(RESULTS)/6_final.odb
	VIEW_CORNER=$* RESULTS_DIR=$(RESULTS) $(OPENROAD) flow/extract.tcl

$(RESULTS)/nance_dfe_%.lib: $(RESULTS)/6_final_%.spef flow/views.tcl constraints/nance_dfe.func.sdc
	VIEW_CORNER=$* RESULTS_DIR=$(RESULTS) PROJECT_ROOT=$(CURDIR) $(OPENROAD) flow/views.tcl

$(RESULTS)/nance_dfe.lef: $(RESULTS)/nance_dfe_slow.lib

# ============================================================================
# ECO on the routed block
# ============================================================================

# The ECO runs in four passes, each a flow variant of its own. Pass 1 starts
# from the routed base and its extracted parasitics; each later pass repeats
# the stage on the previous pass's routed database with parasitics extracted
# again, since a pass times the nets that it changes with estimates (run
# eco4: -0.25 ns estimated, -0.63 ns at sign-off). In run fp3 the passes
# read -0.383, -0.049 and 0 ns at sign-off (setup met after the third).
# On clean12's block every pass gained up to the sixth: -1.288 and
# -0.614 ns after the first two, then -0.225 ns after a third with the
# fanout buffer fix (-0.498 ns with the former stage), -0.118 ns after the
# fourth, and -0.069 and +0.030 ns after two more with the useful skew
# step (runs clean12, fix3, fix4, fix6 and fix7), so a fourth pass runs.
# Each pass repairs timing in place and goes through the final report; the
# last one also writes the GDS. A pass loads the synthesis SDC, which the ECO
# script replaces with the flow's constraints after the tree: reading those
# over the final SDC, whose input delays name reference pins, crashed the
# timer (signal 11 in enqueueRefPinInputDelays).
FLOW_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/nance_dfe
BASE_RESULTS = $(FLOW_RESULTS)/base
ECO_KEPT     = 1_2_yosys.v 2_1_floorplan.odb scan_chains.txt slice_sites.txt 5_route.sdc

ORFS_PASS = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(ECO_TO) NUM_CORES=$(NUM_CORES)

.PHONY: eco-pass

# Each pass is a file target, so that a build that stops part way resumes
# at the pass that did not end
ECO_PASS_1 = $(FLOW_RESULTS)/eco_1/6_final.odb
ECO_PASS_2 = $(FLOW_RESULTS)/eco_2/6_final.odb
ECO_PASS_3 = $(FLOW_RESULTS)/eco_3/6_final.odb
ECO_PASS_4 = $(FLOW_RESULTS)/eco/6_final.odb

eco: $(FLOW_RESULTS)/eco/6_final.gds

$(BASE_RESULTS)/6_final.odb:
	$(MAKE) FLOW_VARIANT=base finish

$(ECO_PASS_1): $(BASE_RESULTS)/6_final.odb flow/eco.tcl
	$(MAKE) FLOW_VARIANT=base views
	$(MAKE) eco-pass ECO_FROM=base ECO_TO=eco_1

$(ECO_PASS_2): $(ECO_PASS_1)
	$(MAKE) FLOW_VARIANT=eco_1 $(FLOW_RESULTS)/eco_1/6_final_slow.spef $(FLOW_RESULTS)/eco_1/6_final_fast.spef
	$(MAKE) eco-pass ECO_FROM=eco_1 ECO_TO=eco_2

$(ECO_PASS_3): $(ECO_PASS_2)
	$(MAKE) FLOW_VARIANT=eco_2 $(FLOW_RESULTS)/eco_2/6_final_slow.spef $(FLOW_RESULTS)/eco_2/6_final_fast.spef
	$(MAKE) eco-pass ECO_FROM=eco_2 ECO_TO=eco_3

$(ECO_PASS_4): $(ECO_PASS_3)
	$(MAKE) FLOW_VARIANT=eco_3 $(FLOW_RESULTS)/eco_3/6_final_slow.spef $(FLOW_RESULTS)/eco_3/6_final_fast.spef
	$(MAKE) eco-pass ECO_FROM=eco_3 ECO_TO=eco

$(FLOW_RESULTS)/eco/6_final.gds: $(ECO_PASS_4)
	$(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(WORK_HOME) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) do-gds

eco-pass:
	test -n "$(ECO_FROM)" -a -n "$(ECO_TO)"
	rm -rf $(FLOW_RESULTS)/$(ECO_TO)
	mkdir -p $(FLOW_RESULTS)/$(ECO_TO)
	cp $(FLOW_RESULTS)/$(ECO_FROM)/6_final.odb $(FLOW_RESULTS)/$(ECO_TO)/6_0_eco.odb
	cp $(BASE_RESULTS)/1_synth.sdc $(FLOW_RESULTS)/$(ECO_TO)/6_0_eco.sdc
	cp $(addprefix $(BASE_RESULTS)/,$(ECO_KEPT)) $(FLOW_RESULTS)/$(ECO_TO)/
	ECO_SOURCE=$(FLOW_RESULTS)/$(ECO_FROM) $(ORFS_PASS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(FLOW_RESULTS)/$(ECO_TO)/6_1_fill.odb
	$(ORFS_PASS) do-6_final.sdc do-6_report

# ============================================================================
# Clock tree and slice targets
# ============================================================================

CLOCK_ODB   ?= $(RESULTS)/6_final.odb
SLICE_ODB   ?= $(RESULTS)/6_final.odb
SLICE_SITES ?= $(RESULTS)/slice_sites.txt

# Feed points of the [power] table in the sign-off configuration
POWER_ODB ?= $(RESULTS)/2_floorplan.odb

power-sources:
	POWER_ODB=$(POWER_ODB) $(OPENROAD) scripts/power_sources.tcl

clock-tree:
	CLOCK_ODB=$(CLOCK_ODB) $(OPENROAD) scripts/clock_tree.tcl

slices:
	SLICE_ODB=$(SLICE_ODB) SLICE_SITES=$(SLICE_SITES) $(OPENROAD) scripts/slice_check.tcl
