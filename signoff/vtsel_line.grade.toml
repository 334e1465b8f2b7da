# ==============================================================================
# vtsel_line.grade.toml
# Power and IR drop of the partition at either grade
# ==============================================================================

# Run with --only power,ir, at 136.08 MHz as it stands and at 116.64 MHz with
# -D power_mode=func -D design_file=designs/vtsel_line.json. The release's own
# configuration keeps func first, so its power and IR drop stay at 8.573 ns on
# the seed 1 workload, as do its power goals.
include = "signoff/vtsel_line.limits.toml"

# designs/vtsel_line_136.json is written by designs/grade136.py: the level's
# design file with sys_clk at 7.349 ns, which the workload run takes as its
# period
design = "$design_file"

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

# Both grades run the workload of seed 1, as the release's own power does
[power]
mode     = "$power_mode"
workload = "+test=workload +seed=1"

[[mode]]
name = "func136"
sdc  = ["constraints/vtsel_line.func136.sdc"]

[[mode]]
name = "func"
sdc  = ["constraints/vtsel_line.func.sdc"]

[vars]
power_mode  = "func136"
design_file = "designs/vtsel_line_136.json"
