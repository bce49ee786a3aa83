# Hummock-ATG compact derivative (release 2.0): settings for OpenROAD-flow-scripts
#
# Release 1.0's settings with the derivative's own outline, placement
# density, link register column and spare cells. Everything not set here is
# release 1.0's, so the release 1.0 and eco1 builds read none of this file.

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

COMPACT_DIR := $(PROJECT_ROOT)/flow/compact

# Release 1.1's function: the patched copy of the sources that eco1's
# equivalence reference is synthesized from (make eco1-src)
export COMPACT_DESIGN = $(PROJECT_ROOT)/build/eco1/design.json
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(COMPACT_DESIGN)))

# Outline: the smallest 2:1 die that holds release 1.0's macro row (eight
# mirrored bank pairs at 6 um channels, the south pin gap and the log), with
# the 2.16 um core margin of release 1.0. Die height is 4.32 um plus whole
# rows and die width twice that, so the aspect is exactly 2. Derived in the
# derivative section of the floorplan plan.
export DIE_AREA  = 0 0 212.760 106.380
export CORE_AREA = 2.16 2.16 210.600 104.220
# starting utilization the outline was sized for, spare cells included
export CORE_TARGET_UTILIZATION = 0.587

# Link registers in a fence along the east edge over the link pin band, the
# rclk registers of the ring node in a fence above the log, and spare cells
# on a grid, all made after the taps
export TAPCELL_TCL = $(COMPACT_DIR)/tapcell.tcl
export LINK_COLUMN_UM = 5.4
export RING_NODE_UM = 30.24 14.04
export SPARE_PITCH_UM = 19.0 17.0
export SPARE_FLOPS = 1

# Placement density from the free-row density of the first compact
# floorplan (doc/plan.rst, derivative section)
export PLACE_DENSITY = 0.65
export PRE_DETAIL_PLACE_TCL = $(COMPACT_DIR)/drop_link_region.tcl

# Clock tree. The rclk registers lie up to 150 um west of the scan_en pin,
# so the root drives the branch's level-one buffers directly.
export SCAN_EN_ROOT_FANOUT = 4
