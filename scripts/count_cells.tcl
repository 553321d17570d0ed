# ============================================================================
# count_cells.tcl : cells by unit from a hierarchical synthesis
# ============================================================================
# Run as: yosys -c scripts/count_cells.tcl
# Counts exclude buffers and ties, as the sign-off size figure does.

yosys -import

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -lib $cells
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set files [glob rtl/*.sv]
if {[info exists ::env(EXTRA_RTL)]} {
    lappend files {*}$::env(EXTRA_RTL)
}
read_slang {*}$files --top nance_dfe --keep-hierarchy

# ----------------------------------------------------------------------------
# Synthesize with the hierarchy kept
# ----------------------------------------------------------------------------
hierarchy -top nance_dfe
synth -top nance_dfe -run :fine
opt -full
memory_map
techmap
opt -fast
dfflibmap -liberty $cells
abc -liberty $cells -D 7500
opt_clean -purge

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
tee -o build/count_cells.txt stat -liberty $cells
