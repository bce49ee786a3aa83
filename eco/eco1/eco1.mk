# Release 1.1 (eco1): payload outputs cleared while valid is low, as an ECO
# on the release 1.0 database. The patch set is applied to a copy of the
# sources in build/, so the release 1.0 sources stay as they are.

ECO1_DIR     := eco/eco1
ECO1_BUILD   := build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_DESIGN  := $(ECO1_BUILD)/design.json
ECO1_PATCHES := $(sort $(wildcard $(ECO1_DIR)/*.patch))
ECO1_COPIED  := design.json rtl tb models tests/xprop

.PHONY: eco1-src

# patched copy of the sources and its design description
# The copy is made beside the old one and replaces it only when it differs,
# so that a run reading the old copy never sees it half written.
eco1-src:
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new/tests
	@cp -r design.json rtl tb models $(ECO1_SRC).new/ && cp -r tests/xprop $(ECO1_SRC).new/tests/
	@for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC).new < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@if diff -r -q -x build $(ECO1_SRC).new $(ECO1_SRC) > /dev/null 2>&1; then rm -rf $(ECO1_SRC).new; \
	  else rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC); fi
	@$(PYTHON) $(ECO1_DIR)/copy_design.py --copy $(ECO1_SRC) --out $(ECO1_DESIGN)
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"

# Synthesis of the patched copy, the reference that equivalence compares
# the ECO's netlist with. It reads the same flow settings as release 1.0,
# with the copy's RTL in place of the project's.
ECO1_FLOW    := build/flow_eco1
ECO1_WORK    := $(abspath $(ECO1_FLOW))
ECO1_RESULTS := $(ECO1_FLOW)/results
ECO1_STAGE    = python3 flow/scripts/stage_key.py --stamps $(ECO1_FLOW)/stamps
ECO1_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ORFS_ECO1     = $(call ORFS_IN,$(ECO1_WORK))

.PHONY: eco1-synth

eco1-synth: eco1-src platform
	@$(ECO1_STAGE) check synth --file $(ECO1_DESIGN) $(ECO1_RTL) flow/config.mk constraints/hummock_atg_func.sdc \
	    --extra "$(FLOW_DONT_USE)" --result $(ECO1_RESULTS)/1_2_yosys.v || { \
	  rm -f $(ECO1_FLOW)/stamps/synth.key && \
	  $(ORFS_ECO1) clean_synth && \
	  $(ORFS_ECO1) synth VERILOG_FILES="$(abspath $(ECO1_RTL))" && \
	  $(ECO1_STAGE) save synth --file $(ECO1_DESIGN) $(ECO1_RTL) flow/config.mk constraints/hummock_atg_func.sdc \
	    --extra "$(FLOW_DONT_USE)"; }

# The ECO on the release 1.0 routed database: gates and valid trees, routed
# incrementally, then extraction, repair, fill and the final report and GDS
# in a flow folder of its own
ECO1_INPUTS = $(addprefix $(ECO1_DIR)/,eco1_lib.tcl eco1_gates.tcl eco1_extract.tcl eco1_repair.tcl) \
  flow/config.mk flow/eco.mk constraints/hummock_atg_func.sdc
ECO1_RUN = $(ORFS_ECO1) run RUN_SCRIPT=$(abspath $(ECO1_DIR)/$(1)) RUN_LOG_NAME_STEM=$(2) ECO1_DIR=$(abspath $(ECO1_DIR))

.PHONY: eco1-layout

eco1-layout: finish
	@$(ECO1_STAGE) check layout --file $(ECO1_INPUTS) $(FLOW_RESULTS)/6_final.odb \
	    --result $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.v || { \
	  rm -f $(ECO1_FLOW)/stamps/layout.key && mkdir -p $(ECO1_RESULTS) && \
	  rm -f $(ECO1_RESULTS)/5_5_* $(ECO1_RESULTS)/6_* $(ECO1_RESULTS)/eco1_* && \
	  cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_eco1_start.odb && \
	  for sdc in 6_eco1_start 5_route 6_1_fill; do cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/$$sdc.sdc; done && \
	  $(call ECO1_RUN,eco1_gates.tcl,5_5_eco1_gates) && \
	  $(call ECO1_RUN,eco1_extract.tcl,5_5_eco1_extract) && \
	  $(call ECO1_RUN,eco1_repair.tcl,5_6_eco1_repair) && \
	  $(ORFS_ECO1) do-6_final.sdc do-6_report && \
	  $(ORFS_ECO1) do-gds && \
	  $(ECO1_STAGE) save layout --file $(ECO1_INPUTS) $(FLOW_RESULTS)/6_final.odb; }

ECO1_THREADS ?= 4

.PHONY: eco1-bench eco1-bench-bad eco1-bad-src eco1-xprop eco1-xprop-bad

# bench of the patched copy
eco1-bench: eco1-src
	signoff run signoff/hummock_atg_eco1.toml --only lock,design,bench --out build/signoff/eco1_bench -j $(ECO1_THREADS)

# The bad copy has the release 1.0 RTL under the patched testbench and
# four-state check, so both must fail on a payload output.
ECO1_BAD := $(ECO1_BUILD)/bad
ECO1_BAD_SRC := $(ECO1_BAD)/src
ECO1_BAD_DESIGN := $(ECO1_BAD)/design.json
ECO1_BAD_PATCHES := $(filter-out $(ECO1_DIR)/rtl.patch,$(ECO1_PATCHES))

eco1-bad-src:
	@rm -rf $(ECO1_BAD_SRC) && mkdir -p $(ECO1_BAD_SRC)/tests
	@cp -r design.json rtl tb models $(ECO1_BAD_SRC)/ && cp -r tests/xprop $(ECO1_BAD_SRC)/tests/
	@for patch in $(ECO1_BAD_PATCHES); do \
	  patch -s -p1 -d $(ECO1_BAD_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) $(ECO1_DIR)/copy_design.py --copy $(ECO1_BAD_SRC) --out $(ECO1_BAD_DESIGN)
	@echo "eco1: $(words $(ECO1_BAD_PATCHES)) patches applied on the release 1.0 RTL in $(ECO1_BAD_SRC)"

eco1-bench-bad: eco1-bad-src
	@signoff run signoff/hummock_atg_eco1.toml --only lock,design,bench -D design=$(ECO1_BAD_DESIGN) \
	  --out build/signoff/eco1_bench_bad -j $(ECO1_THREADS); status=$$?; \
	if [ $$status -eq 0 ]; then echo "bad input was not caught"; exit 1; fi; \
	logs=$$(ls build/signoff/eco1_bench_bad/bench/run.*.log 2>/dev/null); \
	if [ -z "$$logs" ]; then echo "no run logs under build/signoff/eco1_bench_bad"; exit 1; fi; \
	missed=$$(grep -L 'payload not 0 while' $$logs); \
	if [ -n "$$missed" ]; then echo "bad input failed, but not on the payload check in: $$missed"; exit 1; fi; \
	echo "bad input failed on the payload check in every run, as expected"

# four-state reset check of the patched copy, on its own design.json and RTL
eco1-xprop: eco1-src
	bash $(ECO1_SRC)/tests/xprop/run.sh

eco1-xprop-bad: eco1-bad-src
	@bash $(ECO1_BAD_SRC)/tests/xprop/run.sh | tee $(ECO1_BAD)/xprop.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "bad input was not caught"; exit 1; fi; \
	grep -Eq '^FAIL .*payload' $(ECO1_BAD)/xprop.log \
	  && echo "bad input failed on a payload output as expected" \
	  || { echo "bad input failed, but not on a payload output"; exit 1; }

# Hand-off views of eco1, beside those of release 1.0
ECO1_VIEW_FILES = $(patsubst $(FLOW_BUILD)/%,$(ECO1_FLOW)/%,$(VIEW_FILES))

.PHONY: eco1-views views

# make views writes the hand-off views of releases 1.0 and 1.1 and of the
# compact derivative
views: views-1.0 eco1-views compact-views

eco1-views: eco1-layout
	@$(ECO1_STAGE) check views --after layout --file $(VIEW_INPUTS) --result $(ECO1_VIEW_FILES) || \
	  $(MAKE) --no-print-directory -f flow/flow.mk views-write FLOW_BUILD=$(ECO1_FLOW) VIEWS_AFTER=layout

# The project's layout checks on the eco1 layout: deleted layers, straps,
# SLVT share, scan shift with chain clocks, the four-state run of the
# patched copy, clock report and the floorplan
.PHONY: eco1-layout-checks eco1-floorplan-check

eco1-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py --odb $(ECO1_RESULTS)/6_final.odb \
	  --floorplan-odb $(FLOW_RESULTS)/2_floorplan.odb --config flow/config.mk

eco1-layout-checks:
	@status=0; \
	$(MAKE) -k --no-print-directory layout-checks FLOW_BUILD=$(ECO1_FLOW) SCAN_BUILD=build/scan_eco1 \
	  XPROP_CHECK=eco1-xprop || status=1; \
	$(MAKE) --no-print-directory eco1-floorplan-check || status=1; \
	exit $$status

# The eco1 layout with its new cells and nets highlighted
ECO1_PNG ?= $(ECO1_FLOW)/reports/eco1.png

.PHONY: eco1-picture
eco1-picture:
	@test -f $(ECO1_RESULTS)/6_final.odb || { echo "FAIL no database $(ECO1_RESULTS)/6_final.odb"; exit 1; }
	@rm -f $(ECO1_PNG) && mkdir -p $(dir $(ECO1_PNG))
	QT_QPA_PLATFORM=offscreen ODB=$(ECO1_RESULTS)/6_final.odb PNG=$(ECO1_PNG) HIGHLIGHT='eco1_*' WIDTH=1280 \
	  openroad -no_init -no_splash -threads 4 -exit scripts/layout_picture.tcl
	@test -s $(ECO1_PNG) || { echo "FAIL no picture $(ECO1_PNG)"; exit 1; }
