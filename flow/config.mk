# Hummock-ATG settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_ROOT

# Design
export DESIGN_NAME     = hummock_atg
export DESIGN_NICKNAME = hummock_atg
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PROJECT_ROOT)/build/platform/asap7_m7

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang

# The flow reads the functional SDC with scan_en left free, so shift paths
# get hold repair too. POST_CTS reads it again under this name.
export SDC_FILE     = $(PROJECT_ROOT)/constraints/hummock_atg_func.sdc
export HUMMOCK_SDC  = $(SDC_FILE)

# Macros, typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners: synthesis maps at SS, repair sees SS and FF together
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE     =
export ABC_AREA           = 0

# Floorplan. The outline is frozen as numbers, so that a new synthesis
# cannot move the die, the pins or the macro plan. core_size.tcl only reports
# the starting utilization on it.
export DIE_AREA            = 0 0 232.200 116.100
export CORE_AREA           = 2.16 2.16 230.040 113.940
export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/scripts/pdn.tcl
export CORE_TARGET_UTILIZATION = 0.48

# Placement
export PLACE_DENSITY        = 0.55
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/check_power_grid.tcl
export SETUP_SLACK_MARGIN   = 0
# 20 ps took 7,146 hold buffers after the tree (run T4), 5 ps 2,351 (T6)
export HOLD_SLACK_MARGIN    = 10

# Clock tree
export PRE_CTS_TCL  = $(PROJECT_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder gives each clock gate a tree of its own and then
# balances their latency against the free tree with delay buffers (CTS-0033,
# 13 on aclk in run T9). -balance_levels was dropped because this OpenROAD
# ignores it (CTS-0132). In T9 the gated registers saw the clock at 241 to
# 296 ps and the free ones at 260 to 318 ps (SS, extracted).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
# Repair after global route runs in our own hook, which routes the whole
# design again after each repair (see grt_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/scripts/grt_repair.tcl
