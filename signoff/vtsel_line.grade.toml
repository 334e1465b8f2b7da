# ==============================================================================
# vtsel_line.grade136.toml
# Power and IR drop of the partition at 136.08 MHz
# ==============================================================================

# Run with --only power,ir. The release's own configuration keeps func first,
# so its power and IR drop stay at 8.573 ns, as do its power goals.
include = "signoff/vtsel_line.limits.toml"

# Written by designs/grade136.py: designs/vtsel_line.json with sys_clk at
# 7.349 ns, which the workload run takes as its period
design = "designs/vtsel_line_136.json"

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

[files]
synth = "build/vtsel_line/synth.v"
def   = "build/vtsel_line/final.def"
gds   = "build/vtsel_line/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "sys_clk"
modes          = ["func136"]
period_ns      = 7.349
uncertainty_ns = [0.05, 0.221]

[[timing.clock]]
name           = "rx_clk"
modes          = ["func136"]
period_ns      = 12.859
uncertainty_ns = [0.05, 0.386]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode = "func136"

[[mode]]
name = "func136"
sdc  = ["constraints/vtsel_line.func136.sdc"]
