# ============================================================================
# nance_dfe.toml : sign-off configuration of the equalizer block
# ============================================================================
include = "signoff/nance_dfe.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/ihp-sg13g2/nance_dfe/base/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/nance_dfe/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/nance_dfe/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nance_dfe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nance_dfe.shift.sdc"]
