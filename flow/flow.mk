# Physical flow targets, included by the top Makefile

FLOW_HOME  ?= /opt/orfs/flow

# ECO settings reach the ECO stage through the environment
include flow/eco.mk
export FLOW_HOME
NUM_CORES  ?= $(or $(THREADS),8)
FLOW_BUILD ?= build/flow

# A flow variant has its own settings file, which includes release 1.0's
# and overrides some of them, and may read the design from another
# design.json. FLOW_CONFIG_FILES are the settings and scripts that every
# stage of the variant depends on; release 1.0's are the defaults.
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIG_FILES ?= flow/config.mk
FLOW_DESIGN ?= design.json
FLOW_WORK  := $(abspath $(FLOW_BUILD))
PLATFORM_BUILD := build/platform/asap7_m7

# The platform overwrites DONT_USE_CELLS, so it must come from the command line.
# DFFHQx4 has no scan twin. SDF cells come from our scan swap, ICG cells from the RTL.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Plain make, not $(MAKE): make -n runs every recipe line that calls $(MAKE),
# and here that would delete stage keys.
ORFS_IN = make --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(1) \
  RESULTS_DIR=$(1)/results \
  LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports \
  OBJECTS_DIR=$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS = $(call ORFS_IN,$(FLOW_WORK))

ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/$(1)) RUN_LOG_NAME_STEM=$(2)

STAGE = python3 flow/scripts/stage_key.py --stamps $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/results

# Stage inputs
PLATFORM_INPUTS = flow/platform/derive_stack.py \
  $(addprefix $(FLOW_HOME)/platforms/asap7/,lef/asap7_tech_1x_201209.lef \
    openRoad/make_tracks.tcl config.mk setRC.tcl rcx_patterns.rules)

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN)"))["files"]))')
SYNTH_INPUTS = $(FLOW_DESIGN) $(RTL_FILES) $(FLOW_CONFIG_FILES) constraints/hummock_atg_func.sdc flow/scripts/core_size.tcl

FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_CONFIG_FILES) constraints/hummock_atg_func.sdc \
  $(addprefix flow/scripts/,floorplan_lib.tcl pins.tcl macro_place.tcl tapcell.tcl pdn.tcl scan_swap.tcl)

PLACE_INPUTS = $(FLOW_CONFIG_FILES) constraints/hummock_atg_func.sdc \
  $(addprefix flow/scripts/,scan_stitch.tcl check_power_grid.tcl fastroute.tcl)

CTS_INPUTS = $(FLOW_CONFIG_FILES) constraints/hummock_atg_func.sdc \
  $(addprefix flow/scripts/,pre_cts.tcl post_cts.tcl scan_enable_tree.tcl floorplan_lib.tcl)

GRT_INPUTS = $(FLOW_CONFIG_FILES) flow/scripts/fastroute.tcl flow/scripts/grt_repair.tcl

ROUTE_INPUTS = $(FLOW_CONFIG_FILES)

ECO_INPUTS = $(FLOW_CONFIG_FILES) flow/eco.mk constraints/hummock_atg_func.sdc flow/scripts/eco.tcl flow/scripts/eco_extract.tcl \
  flow/scripts/eco_round.tcl

# A variant may run the ECO more than once, each round on the extracted
# parasitics of the one before. Release 1.0 runs one round.
ECO_ROUNDS ?= 1
ECO_ROUND_KEY = $(if $(filter-out 1,$(ECO_ROUNDS)),--extra "eco rounds $(ECO_ROUNDS)")

FINISH_INPUTS = $(FLOW_CONFIG_FILES)

# Timing views are written one corner a session: with both corners loaded,
# the fast view would get the slow corner's clock-to-output. The typical
# corner is for the views only, repair sees slow and fast.
VIEW_CORNERS = slow fast typ
VIEWS := $(FLOW_BUILD)/views
VIEW_FILES = $(addprefix $(VIEWS)/hummock_atg,.gds .lef .v _physical.v .spef _func.sdc _shift.sdc $(VIEW_CORNERS:%=_%.lib))
VIEW_INPUTS = $(FLOW_CONFIG_FILES) constraints/hummock_atg_func.sdc constraints/hummock_atg_shift.sdc \
  $(addprefix flow/scripts/,views.tcl view_sdc.py check_views.tcl check_views_physical.tcl)
VIEW_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: platform synth floorplan place cts grt route eco finish views-1.0 flow-summary flow-clocks flow-crossings

platform:
	@$(STAGE) check platform --file $(PLATFORM_INPUTS) --result $(PLATFORM_BUILD)/DERIVED.txt || { \
	  rm -f $(FLOW_BUILD)/stamps/platform.key && \
	  python3 flow/platform/derive_stack.py --out $(PLATFORM_BUILD) && \
	  $(STAGE) save platform --file $(PLATFORM_INPUTS); }

synth: platform
	@$(STAGE) check synth --after platform --file $(SYNTH_INPUTS) --extra "$(FLOW_DONT_USE)" \
	    --result $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/reports/core_size.txt || { \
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

# Each stage after placement starts from the database of the one before.
# ORFS's own stage targets would remake their inputs by date, so the do-
# targets run here, behind a content key.
cts: place
	@$(STAGE) check cts --after place --file $(CTS_INPUTS) \
	    --result $(FLOW_RESULTS)/4_cts.odb || { \
	  rm -f $(FLOW_BUILD)/stamps/cts.key && \
	  $(ORFS) clean_cts && \
	  $(ORFS) do-4_1_cts do-4_cts && \
	  $(STAGE) save cts --after place --file $(CTS_INPUTS); }

grt: cts
	@$(STAGE) check grt --after cts --file $(GRT_INPUTS) \
	    --result $(FLOW_RESULTS)/5_1_grt.odb || { \
	  rm -f $(FLOW_BUILD)/stamps/grt.key && \
	  $(ORFS) clean_route && \
	  $(ORFS) do-5_1_grt && \
	  $(STAGE) save grt --after cts --file $(GRT_INPUTS); }

route: grt
	@$(STAGE) check route --after grt --file $(ROUTE_INPUTS) \
	    --result $(FLOW_RESULTS)/5_route.odb || { \
	  rm -f $(FLOW_BUILD)/stamps/route.key && \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_eco.odb && \
	  $(STAGE) save route --after grt --file $(ROUTE_INPUTS); }

# Timing ECO on the routed database: repair with extracted parasitics, then
# route only what changed. It writes 5_route.odb again, from the copy that
# detailed routing left.
eco: route
	@$(STAGE) check eco --after route --file $(ECO_INPUTS) $(ECO_ROUND_KEY) \
	    --result $(FLOW_RESULTS)/5_route.odb || { \
	  rm -f $(FLOW_BUILD)/stamps/eco.key && \
	  $(call ORFS_RUN,eco_extract.tcl,5_4_eco_extract) && \
	  $(call ORFS_RUN,eco.tcl,5_4_eco) && \
	  for round in $(wordlist 2,$(ECO_ROUNDS),1 2 3 4); do \
	    cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_round$$((round - 1)).odb && \
	    $(call ORFS_RUN,eco_extract.tcl,5_4_eco_extract_round$$round) ECO_ROUND=$$round && \
	    $(call ORFS_RUN,eco.tcl,5_4_eco_round$$round) ECO_ROUND=$$round || exit 1; \
	  done && \
	  $(STAGE) save eco --after route --file $(ECO_INPUTS) $(ECO_ROUND_KEY); }

finish: eco
	@$(STAGE) check finish --after eco --file $(FINISH_INPUTS) \
	    --result $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds || { \
	  rm -f $(FLOW_BUILD)/stamps/finish.key && \
	  $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  $(ORFS) do-gds && \
	  $(STAGE) save finish --after eco --file $(FINISH_INPUTS); }

# Hand-off views: GDS, abstract LEF, Liberty for each corner, netlists,
# SPEF and the SDC of each mode, gathered in one folder. The Liberty views
# are timed with the project's SDC less its port drivers and loads, which
# the integrator's own replace.
views-1.0: finish
	@$(STAGE) check views --after finish --file $(VIEW_INPUTS) --result $(VIEW_FILES) || \
	  $(MAKE) --no-print-directory -f flow/flow.mk views-write FLOW_BUILD=$(FLOW_BUILD)

# The stage whose key the views follow: finish here, the ECO's layout stage
# for an ECO build
VIEWS_AFTER ?= finish

# A recipe line that holds $(MAKE) runs under make -n as well. The writing
# has lines of its own, so that a dry run deletes no views.
views-write:
	rm -f $(FLOW_BUILD)/stamps/views.key
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	python3 flow/scripts/view_sdc.py constraints/hummock_atg_func.sdc $(FLOW_RESULTS)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call ORFS_RUN,views.tcl,6_views_$(corner)) CORNERS=$(corner) VIEWS_DIR=$(abspath $(VIEWS)) && ) true
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/hummock_atg.gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/hummock_atg.spef
	cp constraints/hummock_atg_func.sdc constraints/hummock_atg_shift.sdc $(VIEWS)/
	$(MAKE) --no-print-directory -f flow/flow.mk views-check FLOW_BUILD=$(FLOW_BUILD) VIEWS=$(VIEWS)
	$(STAGE) save views --after $(VIEWS_AFTER) --file $(VIEW_INPUTS)

.PHONY: views-write views-check views-check-bad views-compare views-compare-bad

# Each view read back once
views-check:
	$(call ORFS_RUN,check_views.tcl,6_views_check) VIEWS_DIR=$(abspath $(VIEWS)) VIEW_CORNERS="$(VIEW_CORNERS)"
	$(call ORFS_RUN,check_views_physical.tcl,6_views_check_physical) VIEWS_DIR=$(abspath $(VIEWS))
	$(VIEW_PYTHON) scripts/check_deleted_layers.py $(VIEWS)/hummock_atg.gds

# The check must fail on a copy of the views whose slow Liberty is cut short
VIEWS_BAD := $(FLOW_BUILD)/views_bad

views-check-bad:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD) && \
	for view in $(abspath $(VIEW_FILES)); do ln -s $$view $(VIEWS_BAD)/; done && \
	rm $(VIEWS_BAD)/hummock_atg_slow.lib && head -c 400000 $(VIEWS)/hummock_atg_slow.lib > $(VIEWS_BAD)/hummock_atg_slow.lib && \
	if $(MAKE) --no-print-directory -f flow/flow.mk views-check VIEWS=$(VIEWS_BAD) > $(VIEWS_BAD)/check.log 2>&1; then \
	  echo "views check: truncated Liberty not caught, see $(VIEWS_BAD)/check.log"; exit 1; \
	else echo "views check: truncated Liberty failed as expected"; grep -E '^FAIL|FLW-0981' $(VIEWS_BAD)/check.log; fi

# Liberty views against the block's own timing of the same port paths, one
# corner and mode a session: as sign-off times them, and as the model was
# written. Three ports for each interface, and every output in the model's
# conditions. VIEWS_SIGNOFF is the sign-off run of the same layout.
VIEWS_COMPARE_PORTS = m_axi_awready m_axi_rvalid m_axi_rdata[0] \
  m_axi_awvalid m_axi_awaddr[39] m_axi_wdata[0] \
  link_in[0] link_in[143] link_in[287] link_out[0] link_out[143] link_out[287] \
  ring_in_frame ring_in_data[15] ring_out_frame
VIEWS_COMPARE := $(FLOW_BUILD)/reports/views_compare
VIEWS_SIGNOFF ?= build/signoff/hummock_atg
VIEWS_COMPARE_ARGS = --build $(FLOW_BUILD) --sdc constraints/hummock_atg_func.sdc --corners $(VIEW_CORNERS) \
  --ports '$(VIEWS_COMPARE_PORTS)'

views-compare:
	@mkdir -p $(VIEWS_COMPARE)
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,signoff model,\
	  $(call ORFS_RUN,views_compare.tcl,6_views_compare_$(corner)_$(mode)) CORNERS=$(corner) COMPARE_MODE=$(mode) \
	  COMPARE_PORTS='$(VIEWS_COMPARE_PORTS)' \
	  COMPARE_REPORT=$(abspath $(VIEWS_COMPARE))/$(corner)$(if $(filter model,$(mode)),_model).rpt && )) true
	python3 flow/scripts/views_compare.py $(VIEWS_COMPARE_ARGS) --reports $(VIEWS_COMPARE) \
	  --signoff $(VIEWS_SIGNOFF) --out $(VIEWS_COMPARE).rst

# The comparison must fail on a sign-off run of another layout. The reports
# of the last views-compare are reused.
VIEWS_COMPARE_BAD := $(FLOW_BUILD)/views_compare_bad

views-compare-bad:
	@rm -rf $(VIEWS_COMPARE_BAD) && mkdir -p $(VIEWS_COMPARE_BAD)/layout && \
	ln -s $(abspath $(VIEWS_SIGNOFF))/timing $(VIEWS_COMPARE_BAD)/timing && \
	head -c 1000000 $(FLOW_RESULTS)/6_final.odb > $(VIEWS_COMPARE_BAD)/layout/final.odb && \
	if python3 flow/scripts/views_compare.py $(VIEWS_COMPARE_ARGS) --reports $(VIEWS_COMPARE) \
	    --signoff $(VIEWS_COMPARE_BAD) --out $(VIEWS_COMPARE_BAD)/views_compare.rst > $(VIEWS_COMPARE_BAD)/compare.log 2>&1; then \
	  echo "views compare: sign-off of another layout not caught, see $(VIEWS_COMPARE_BAD)/compare.log"; exit 1; \
	elif grep -q 'of another layout' $(VIEWS_COMPARE_BAD)/compare.log; then \
	  echo "views compare: sign-off of another layout failed as expected"; grep FAIL $(VIEWS_COMPARE_BAD)/compare.log; \
	else echo "views compare: failed, but not on the layout, see $(VIEWS_COMPARE_BAD)/compare.log"; exit 1; fi

# Clock insertion and skew by register group, newest database with a tree
flow-clocks:
	$(call ORFS_RUN,clock_report.tcl,clock_report)

# Every aclk-rclk path on the synthesized netlist, by exception group
flow-crossings:
	$(call ORFS_RUN,crossing_report.tcl,1_4_crossing_report)

# Global-route usage and overflow on M4 to M7, newest routed database
.PHONY: flow-route-usage
flow-route-usage:
	$(call ORFS_RUN,route_usage.tcl,route_usage)

# Worst setup (SS) and hold (FF) slack at each interface of the final layout
.PHONY: flow-port-slack
flow-port-slack:
	$(call ORFS_RUN,port_slack.tcl,6_port_slack)
