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

# Floorplan. Until RTL freeze, flow/scripts/core_size.tcl sizes the core from
# the synthesized area and writes DIE_AREA and CORE_AREA to core_size.mk.
-include $(or $(OBJECTS_DIR),$(PROJECT_ROOT)/build/flow/objects)/core_size.mk
export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/scripts/pdn.tcl
export CORE_TARGET_UTILIZATION = 0.48
export CORE_MARGIN_UM      = 2.16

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
# The stock arguments plus -balance_levels, which was meant to build each
# clock gate's branch to the depth of the free tree. This OpenROAD reports
# it as obsolete (CTS-0132) and ignores it; the tree builder balances the
# gates' branches by their insertion delay instead (gated registers 20 to
# 30 ps before the free ones in runs T8 and T9).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {$(CTS_BUF_LIST)}

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
