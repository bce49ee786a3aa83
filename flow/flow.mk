# Physical flow targets, included by the top Makefile

FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES  ?= $(or $(THREADS),8)
FLOW_BUILD := build/flow
FLOW_WORK  := $(abspath $(FLOW_BUILD))
PLATFORM_BUILD := build/platform/asap7_m7

# The platform overwrites DONT_USE_CELLS, so it must come from the command line.
# DFFHQx4 has no scan twin. SDF cells come from our scan swap, ICG cells from the RTL.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) \
  RESULTS_DIR=$(FLOW_WORK)/results \
  LOG_DIR=$(FLOW_WORK)/logs \
  REPORTS_DIR=$(FLOW_WORK)/reports \
  OBJECTS_DIR=$(FLOW_WORK)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/$(1)) RUN_LOG_NAME_STEM=$(2)

STAGE = python3 flow/scripts/stage_key.py
FLOW_RESULTS := $(FLOW_BUILD)/results

# Stage inputs
PLATFORM_INPUTS = flow/platform/derive_stack.py \
  $(addprefix $(FLOW_HOME)/platforms/asap7/,lef/asap7_tech_1x_201209.lef \
    openRoad/make_tracks.tcl config.mk setRC.tcl rcx_patterns.rules)

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS = design.json $(RTL_FILES) flow/config.mk constraints/hummock_atg_func.sdc

FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/objects/core_size.mk flow/config.mk constraints/hummock_atg_func.sdc \
  $(addprefix flow/scripts/,floorplan_lib.tcl core_size.tcl pins.tcl macro_place.tcl tapcell.tcl pdn.tcl scan_swap.tcl)

PLACE_INPUTS = flow/config.mk constraints/hummock_atg_func.sdc \
  $(addprefix flow/scripts/,scan_stitch.tcl check_power_grid.tcl fastroute.tcl)

.PHONY: platform synth floorplan place flow-summary flow-crossings

platform:
	@$(STAGE) check platform --file $(PLATFORM_INPUTS) --result $(PLATFORM_BUILD)/DERIVED.txt || { \
	  rm -f $(FLOW_BUILD)/stamps/platform.key && \
	  python3 flow/platform/derive_stack.py --out $(PLATFORM_BUILD) && \
	  $(STAGE) save platform --file $(PLATFORM_INPUTS); }

synth: platform
	@$(STAGE) check synth --after platform --file $(SYNTH_INPUTS) --extra "$(FLOW_DONT_USE)" \
	    --result $(FLOW_RESULTS)/1_synth.odb || { \
	  rm -f $(FLOW_BUILD)/stamps/synth.key && \
	  $(ORFS) clean_synth && \
	  $(ORFS) synth && \
	  $(call ORFS_RUN,core_size.tcl,1_3_core_size) && \
	  $(STAGE) save synth --after platform --file $(SYNTH_INPUTS) --extra "$(FLOW_DONT_USE)"; }

# The scan swap runs in a session of its own between the floorplan steps,
# because the SDC that is loaded with the design loses the swapped registers.
floorplan: synth
	@$(STAGE) check floorplan --after platform --file $(FLOORPLAN_INPUTS) \
	    --result $(FLOW_RESULTS)/2_floorplan.odb || { \
	  rm -f $(FLOW_BUILD)/stamps/floorplan.key && \
	  $(ORFS) clean_floorplan && \
	  $(ORFS) do-2_1_floorplan && \
	  $(call ORFS_RUN,scan_swap.tcl,2_1_scan_swap) && \
	  $(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	    do-2_floorplan do-2_floorplan.sdc && \
	  $(STAGE) save floorplan --after platform --file $(FLOORPLAN_INPUTS); }

place: floorplan
	@$(STAGE) check place --after floorplan --file $(PLACE_INPUTS) \
	    --result $(FLOW_RESULTS)/3_place.odb || { \
	  rm -f $(FLOW_BUILD)/stamps/place.key && \
	  $(ORFS) clean_place && \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(call ORFS_RUN,scan_stitch.tcl,3_3_scan_stitch) && \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(call ORFS_RUN,summary.tcl,3_6_summary) && \
	  $(STAGE) save place --after floorplan --file $(PLACE_INPUTS); }

flow-summary:
	$(call ORFS_RUN,summary.tcl,summary)

# Every aclk-rclk path on the synthesized netlist, by exception group
flow-crossings:
	$(call ORFS_RUN,crossing_report.tcl,1_4_crossing_report)
