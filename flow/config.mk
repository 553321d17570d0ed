# ============================================================================
# config.mk : ORFS settings for nance_dfe
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# Port budget helper of the installed sign-off command, read by the SDC
export SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)

export DESIGN_NAME     = nance_dfe
export DESIGN_NICKNAME = nance_dfe
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Kit views
# ============================================================================

SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Both corners are repaired, with the SRAM views in each list
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export ADDITIONAL_LIBS     = $(ADDITIONAL_SLOW_LIBS)
export SDC_FILE            = $(FLOW_DIR)/nance_dfe.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7500

# The speed script gave slow logic on this kit, and ABC's buffers are left
# to repair_design, so that cell counts exclude them.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# The microcode ROM (512 lines of 115 bits) and the small register arrays
# are built from logic
export SYNTH_MEMORY_MAX_BITS = 65536

# State registers keep the RTL's encoding. The FSM pass recoded the scalar
# unit's form2_q to one-hot, and the proof against the RTL cannot pair it.
export SYNTH_ARGS = -nofsm

# ============================================================================
# Floorplan
# ============================================================================

export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN       = 10

export MAKE_TRACKS       = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL     = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/setup.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/rows.tcl
export PRE_PDN_TCL        = $(FLOW_DIR)/scan.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/slices.tcl
export PRE_IO_PLACEMENT_TCL         = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/stitch.tcl
# At 0.60 the lane logic spread across the middle row into the south
# channel, and about 50 nets crossed bank W, where the SRAM blocks both
# vertical layers. Global routing overflowed there and is clean at 0.70.
export PLACE_DENSITY                = 0.70

# ============================================================================
# Clock tree
# ============================================================================

# The trunk and taps are placed by script, which also sets CTS_ARGS for the
# tree below the taps
export PRE_CTS_TCL = $(FLOW_DIR)/trunk.tcl

# Port budgets follow the tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/clock.tcl
export FLOW_SDC               = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.05

# ============================================================================
# Route
# ============================================================================

# Global routing reads the layer settings itself, clock layers included
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Placement parasitics miss the detours of nets that cross a macro row, so
# timing is repaired again with the global routes before antenna repair.
export SKIP_INCREMENTAL_REPAIR      = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 30
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/decap.tcl

# ============================================================================
# Finish
# ============================================================================

# Decaps are placed before detailed routing, so fill is plain
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
