# ==============================================================================
# vtsel_top.grade.toml
# Power and IR drop of the top at either grade
# ==============================================================================

# Run with --only power,ir, after the partition's run at the same grade, at
# 136.08 MHz as it stands and at 116.64 MHz with -D power_mode=func
# -D design_file=design.json -D line_power=<the partition's 116.64 MHz file>.
# The release's own configuration keeps func first, so its power and IR drop
# stay at 8.573 ns on the seed 1 workload, as do its power goals.
#
# Each partition counts with the power of its own grade run. The sign-off
# command does not take a block's power from a run made with --only, so make
# grade-power writes it into the second file as [power] macro_mw.vtsel_line.
include = ["signoff/vtsel_top.limits.toml", "$line_power"]

# designs/vtsel_top_136.json is written by designs/grade136.py: design.json
# with sys_clk at 7.349 ns, which the workload run takes as its period
design = "$design_file"

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

[files]
synth = "build/vtsel_top/synth.v"
def   = "build/vtsel_top/final.def"
gds   = "build/vtsel_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "vtsel_line"
lef  = "build/vtsel_line/vtsel_line.lef"
gds  = "build/vtsel_line/final.gds"
lib  = { slow_1p08V_125C = "build/vtsel_line/vtsel_line_slow_1p08V_125C.lib", typ_1p20V_25C = "build/vtsel_line/vtsel_line_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/vtsel_line/vtsel_line_fast_1p32V_m40C.lib" }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "sys_clk"
modes          = ["func136"]
period_ns      = 7.349
uncertainty_ns = [0.05, 0.221]

[[timing.clock]]
name           = "rx_clk*"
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
sdc  = ["constraints/vtsel_top.func136.sdc"]

[[mode]]
name = "func"
sdc  = ["constraints/vtsel_top.func.sdc"]

[vars]
power_mode  = "func136"
design_file = "designs/vtsel_top_136.json"
line_power  = "build/signoff/vtsel_line_grade136.power.toml"
