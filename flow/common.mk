# ==============================================================================
# common.mk
# Layout settings shared by both levels
# ==============================================================================

export DESIGN_NICKNAME         = $(DESIGN_NAME)
export PLATFORM                = ihp-sg13g2

REPO_DIR   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SCRIPT_DIR := $(REPO_DIR)/flow/scripts
LEVEL_DIR  := $(REPO_DIR)/build/$(DESIGN_NAME)
SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------
export SYNTH_NETLIST_FILES    ?= $(LEVEL_DIR)/synth.v
export SDC_FILE               ?= $(firstword $(wildcard \
                                 $(REPO_DIR)/constraints/$(DESIGN_NAME).flow.sdc \
                                 $(REPO_DIR)/constraints/$(DESIGN_NAME).func136.sdc \
                                 $(REPO_DIR)/constraints/$(DESIGN_NAME).func.sdc \
                                 $(LEVEL_DIR)/scratch.sdc))

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# SRAM_NAMES comes from the level's own settings
export ADDITIONAL_LEFS         = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS          = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS    = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS    = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS     = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export CORNERS                 = slow fast

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL      = $(SCRIPT_DIR)/floorplan_pre.tcl
export MACRO_PLACEMENT_TCL     = $(SCRIPT_DIR)/floorplan.tcl
export PRE_IO_PLACEMENT_TCL    = $(SCRIPT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL      = $(SCRIPT_DIR)/scan_swap.tcl
export SCAN_SWAP_SDC           = $(SDC_FILE)
export LEVEL_SDC_FILE          = $(SDC_FILE)
export PDN_TCL                 = $(SCRIPT_DIR)/pdn.tcl
export MAKE_TRACKS             = $(SCRIPT_DIR)/tracks.tcl
export FASTROUTE_TCL           = $(SCRIPT_DIR)/fastroute.tcl
export MACRO_PLACE_HALO        = 0 0
export MACRO_HALO              = 10
export MACRO_HALO_PINS         = 6

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER       = Metal2
export IO_PLACER_H             = Metal3
export IO_PLACER_V             = Metal2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export TNS_END_PERCENT         = 100
export PRE_GLOBAL_PLACE_TCL    = $(SCRIPT_DIR)/place_pre.tcl
export HOLD_SLACK_MARGIN       = 0.1

# Sign-off takes the slow corner's wire capacitance 12% above the nominal
# extraction that the flow's repairs read, so load limits keep 20% in hand
export CAP_MARGIN              = 20

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL   = $(SCRIPT_DIR)/place_post.tcl
export SCAN_CHAINS             = 8
export SCAN_CHAIN_FILE         = $(WORK_HOME)/scan_chains.txt

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Groups of spare gates of 1% of the placed cells, derived in Avesta-VTSEL
# Floorplan, section 3
export SPARE_SHARE             = 1
export SPARE_LIST_FILE         = $(WORK_HOME)/spares.txt

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too. Each level appends its
# own skew bound, or the tree builder spends skew on timing, and its own
# cluster diameter.
# The tree builder takes the constraints' clock-path slew limit (0.5 ns) as
# its aim, which put the leaves at 167 ps, twice the libraries' pace, and
# the top's sys_clk skew grew from 0.40 to 0.61 ns. The limit is a bound for
# the checks, so the leaves aim at the libraries' pace of 83.6 ps, as the
# trees of release 1.2 did.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -sink_clustering_size 8 -max_slew 0.0836
export PRE_CTS_TCL             = $(SCRIPT_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(SCRIPT_DIR)/cts_post.tcl

# ------------------------------------------------------------------------------
# Routing and finish
# ------------------------------------------------------------------------------
# Fill cells go in before detailed routing, which then routes round them.
# Decap cells break Metal1 spacing in the kit's rules, so fill cells only.
export PRE_GLOBAL_ROUTE_TCL    = $(SCRIPT_DIR)/global_route_pre.tcl
export FILL_CELLS              =
export LEVEL_FILL_CELLS        = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL    = $(SCRIPT_DIR)/fill.tcl
export POST_DETAIL_ROUTE_TCL   = $(SCRIPT_DIR)/route_post.tcl
