# ==============================================================================
# vtsel_top.toml
# Sign-off configuration of the top level
# ==============================================================================

include = "signoff/vtsel_top.limits.toml"
design  = "design.json"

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
# Grade of 136.08 MHz
# ------------------------------------------------------------------------------

# sys_clk at 7 x 19.44 MHz with 3% of setup uncertainty, rx_clkN as in func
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

# The routes outside keep their time: 45% of rx_clk on the line inputs,
# 4.287 ns on the configuration port and 5.572 ns on the cross-connect port
[[timing.port]]
name      = "line*"
modes     = ["func136"]
input_pct = [0, 45]

[[timing.port]]
name       = "cfg_*"
modes      = ["func136"]
input_pct  = [0, 58.33]
output_pct = [0, 58.33]

[[timing.port]]
name       = "xc_*"
modes      = ["func136"]
input_pct  = [0, 75.83]
output_pct = [0, 75.83]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Shift and capture: every data port at half the scan_clk period
[[timing.port]]
name       = "*"
modes      = ["shift", "capture"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Drive and load of every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_sys_reset_sync.stage*"]
modes  = ["func", "func136"]
reason = "chip reset, asserted asynchronously and released on sys_clk by the top's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_line*.rst_n"]
modes  = ["func", "func136"]
reason = "inside each partition rst_n reaches only reset synchronizers, which the partition's own crossing check verifies"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "in capture rst_n drives every reset pin of both levels directly, as an input on scan_clk whose recovery and removal are timed, and the tester changes it only within the input window of the scan procedure"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_line*.scan_in"]
modes  = ["func", "func136"]
reason = "the partition chains load scan_in only in shift, and the scan enable held at 0 deselects it in func"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains during layout"

# ------------------------------------------------------------------------------
# Power targets of release 1.1
# ------------------------------------------------------------------------------
# Release 1.0 (run R008) gave 18.374 mW of sequential and clock power,
# 95.462 mW in all and 284,362 um2 of cells
[[goal]]
figure = "sequential_clock_power_mw"
value  = "sequential_power_mw + clock_power_mw"
max    = 9.0

[[goal]]
figure = "power_mw"
max    = 87.0

[[goal]]
figure = "cell_area_um2"
max    = 284362

# ------------------------------------------------------------------------------
# Boundary of release 1.7
# ------------------------------------------------------------------------------
# make release-1-7 rebuilds the start from the release commit
[frozen]
start  = "build/release_1_7/vtsel_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "work after release 1.7 keeps the chip's floorplan and the partition's abstract as release 1.7 left them"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vtsel_top.func.sdc"]

[[mode]]
name = "func136"
sdc  = ["constraints/vtsel_top.func136.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vtsel_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vtsel_top.capture.sdc"]

# ------------------------------------------------------------------------------
# Planted faults of the own checks
# ------------------------------------------------------------------------------

# The flat check counts output budgets from the top's own port registers
[[fault]]
name    = "xc_pair_hold"
patch   = "tests/faults/xc_pair_hold.patch"
command = "make check-flat-timing"
says    = "FAIL shift slow_1p08V_125C: hold slack"
needs   = ["build/vtsel_line/final.odb", "build/vtsel_top/final.odb", "build/vtsel_top/final.v"]

# Weak clock tree buffers under a clock path limit, judged in func, the one
# mode whose clock slew the release meets
[[fault]]
name    = "weak_clock_buffer"
patch   = "tests/faults/clock_slew_limit.patch"
build   = "python3 tests/faults/weak_clock_buffer.py"
command = "make check-clock-slew CHECK_MODES=func"
says    = "clock pins over their slew limit"
needs   = ["build/vtsel_line/final.odb", "build/vtsel_top/final.odb", "build/vtsel_top/final.v"]

# A mode whose constraints set no clock path limit at either level
[[fault]]
name    = "clock_slew_unlimited"
build   = "python3 tests/faults/drop_clock_slew_limit.py constraints/vtsel_top.func.sdc constraints/vtsel_line.func.sdc"
command = "make check-clock-slew CHECK_MODES=func"
says    = "sets no clock path limit"
needs   = ["build/vtsel_line/final.odb", "build/vtsel_top/final.odb", "build/vtsel_top/final.v"]

# The sys_clk reset synchronizer left without the chip reset
[[fault]]
name    = "sys_reset_open"
patch   = "tests/faults/sys_reset_open.patch"
command = "make reset-x-test"
says    = "unknown control output: cfg_in_ready"

# One scan input of the top tied low in the routed netlist
[[fault]]
name    = "broken_chain"
build   = "python3 tests/faults/break_chain.py"
command = "make scan-shift-sim"
says    = "SCAN SHIFT FAIL"
needs   = ["build/vtsel_top/final.v"]

# The status words from before a port's second stop come back after its restart
[[fault]]
name    = "stale_second"
patch   = "tests/faults/stale_second.patch"
command = "make line-clock-test"
says    = "stale status"

# The status refresh taken out of rtl/: a disturbed status entry is not rewritten
[[fault]]
name    = "status_refresh_dropped"
patch   = "tests/faults/status_refresh_dropped.patch"
command = "make status-refresh-test"
says    = "status entry not rewritten"
