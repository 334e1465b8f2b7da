# ==============================================================================
# vtsel_top.grade136.toml
# Power and IR drop of the top at 136.08 MHz
# ==============================================================================

# Run with --only power,ir, after the partition's grade run. The release's own
# configuration keeps func first, so its power and IR drop stay at 8.573 ns,
# as do its power goals.
#
# Each partition counts with the power of its own grade run. The sign-off
# command does not take a block's power from a run made with --only, so make
# grade-power writes it into the second file as [power] macro_mw.vtsel_line.
include = ["signoff/vtsel_top.limits.toml", "build/signoff/vtsel_line_grade136.power.toml"]

# Written by designs/grade136.py: design.json with sys_clk at 7.349 ns, which
# the workload run takes as its period
design = "designs/vtsel_top_136.json"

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

[power]
mode = "func136"

[[mode]]
name = "func136"
sdc  = ["constraints/vtsel_top.func136.sdc"]
