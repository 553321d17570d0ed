# ============================================================================
# scan.tcl : scan flop replacement
# ============================================================================

# On this kit scan_replace fails once the power grid exists, so it runs
# ahead of pdngen. The chains are stitched after placement.
scan_replace
