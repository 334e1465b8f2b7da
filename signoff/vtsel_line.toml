# ==============================================================================
# vtsel_line.toml
# Sign-off configuration of the line partition
# ==============================================================================

include = "signoff/vtsel_line.limits.toml"
design  = "designs/vtsel_line.json"

# scan_clk at the rx_clk pin in capture: the same edges, a fixed phase
related_clocks = [["scan_clk", "scan_clk_rx"]]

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

# In capture scan_clk is named scan_clk_rx at the rx_clk pin, with the same
# edges and the top's delivery window as its source latency
[[timing.clock]]
name           = "scan_clk_rx"
modes          = ["capture"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# The 136.08 MHz grade: sys_clk at 7 x 19.44 MHz with 3% of setup
# uncertainty, rx_clk as in func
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
# Port budgets
# ------------------------------------------------------------------------------

# Line input: the top's 45% plus 5% for the west channel
[[timing.port]]
name      = "line_*"
modes     = ["func"]
input_pct = [0, 50]
against   = "mean"

# East ports: 60% outside each way for the wire to the selector
[[timing.port]]
name       = "status_*"
modes      = ["func"]
input_pct  = [0, 60]
output_pct = [0, 60]
against    = "mean"

[[timing.port]]
name       = "pcfg_*"
modes      = ["func"]
input_pct  = [0, 60]
output_pct = [0, 60]
against    = "mean"

[[timing.port]]
name       = "port_*"
modes      = ["func"]
output_pct = [0, 60]
against    = "mean"

# At 136.08 MHz the wire outside keeps its 5.144 ns each way
[[timing.port]]
name      = "line_*"
modes     = ["func136"]
input_pct = [0, 50]
against   = "mean"

[[timing.port]]
name      = "status_*"
modes     = ["func136"]
input_ns  = [0, 5.144]
output_ns = [0, 5.144]
against   = "mean"

[[timing.port]]
name      = "pcfg_*"
modes     = ["func136"]
input_ns  = [0, 5.144]
output_ns = [0, 5.144]
against   = "mean"

[[timing.port]]
name      = "port_*"
modes     = ["func136"]
output_ns = [0, 5.144]
against   = "mean"

# Shift and capture: every data port at half the scan_clk period
[[timing.port]]
name       = "*"
modes      = ["shift", "capture"]
input_pct  = [0, 50]
output_pct = [0, 50]
against    = "mean"

# Drive and load of every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_activity.toggle*"]
reason = "activity toggle of the rx domain, taken to sys_clk on both edges by u_toggle_sync and u_toggle_fall_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_pipeline.init_done*"]
reason = "init done level of the rx domain, taken to sys_clk by u_init_done_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_shadow.ack_toggle*"]
reason = "acknowledge toggle of the rx copy, taken to sys_clk by u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_shadow.load_toggle*"]
reason = "load toggle of the configuration shadow, taken to rx_clk by u_load_sync"

[[crossing]]
scheme   = "qualified"
from     = ["u_config_shadow.shadow*"]
gated_by = ["u_load_sync.stage2*"]
reason   = "the shadow is held from the load toggle until the acknowledge returns, and the rx copy is enabled by the synchronized load toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "func136"]
reason = "chip reset, asserted asynchronously and released by the reset synchronizer of each domain"

[[crossing]]
scheme = "reset"
from   = ["u_loss_monitor.lost*"]
modes  = ["func", "func136"]
reason = "line loss asserts the rx reset asynchronously, and u_rx_reset_sync releases it on rx_clk"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains during layout"

# ------------------------------------------------------------------------------
# Power target of release 1.1
# ------------------------------------------------------------------------------
# Release 1.0 (run R008) gave 17.095 mW
[[goal]]
figure = "power_mw"
max    = 17.095

# ------------------------------------------------------------------------------
# Boundary of release 1.7
# ------------------------------------------------------------------------------
# make release-1-7 rebuilds the start from the release commit
[frozen]
start  = "build/release_1_7/vtsel_line/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "work after release 1.7 keeps the chip's floorplan and the partition's abstract as release 1.7 left them"

# Release 1.1 (run R009) gave 10.655 mW; the refresh adds one status write a
# VT multiframe
[[goal]]
figure = "power_mw"
max    = 10.80

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vtsel_line.func.sdc"]

[[mode]]
name = "func136"
sdc  = ["constraints/vtsel_line.func136.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vtsel_line.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vtsel_line.capture.sdc"]
