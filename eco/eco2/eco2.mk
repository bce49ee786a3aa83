# Release 2.1 (eco2): checker and run-control fixes as a metal-only ECO on the
# compact derivative. The copy holds the sources, the interface document, the
# reference model and the cases, with release 1.1's patches and then these.

ECO2_DIR     := eco/eco2
ECO2_BUILD   := build/eco2
ECO2_SRC     := $(ECO2_BUILD)/src
ECO2_DESIGN  := $(ECO2_BUILD)/design.json
ECO2_PATCHES := $(sort $(wildcard $(ECO2_DIR)/*.patch))

include $(ECO2_DIR)/bench.mk

# copy_src(folder, patches): sources and the eco1 patches, then the given
# eco2 patches and the cases of the patched generator
define eco2_copy_src
	@rm -rf $(1) && mkdir -p $(1)/tests $(1)/doc
	@cp -r design.json rtl tb models model $(1)/ && cp -r tests/xprop tests/cases $(1)/tests/
	@cp doc/interface.rst $(1)/doc/
	@for patch in $(ECO1_PATCHES) $(2); do \
	  patch -s -p1 -d $(1) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@cd $(1) && $(PYTHON) model/gen_cases.py --out tests/cases $(ECO2_CASES) > /dev/null
endef

.PHONY: eco2-src

# The copy is made beside the old one and replaces it only when it differs,
# so that a run reading the old copy never sees it half written.
eco2-src:
	$(call eco2_copy_src,$(ECO2_SRC).new,$(ECO2_PATCHES))
	@if diff -r -q -x build -x __pycache__ $(ECO2_SRC).new $(ECO2_SRC) > /dev/null 2>&1; then rm -rf $(ECO2_SRC).new; \
	  else rm -rf $(ECO2_SRC) && mv $(ECO2_SRC).new $(ECO2_SRC); fi
	@$(PYTHON) $(ECO1_DIR)/copy_design.py --copy $(ECO2_SRC) --out $(ECO2_DESIGN)
	@echo "eco2: $(words $(ECO1_PATCHES) $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"

# Synthesis of the patched copy with the derivative's settings, the reference
# that equivalence compares the ECO's netlist with
ECO2_FLOW    := build/flow_compact_eco2
ECO2_WORK    := $(abspath $(ECO2_FLOW))
ECO2_RESULTS := $(ECO2_FLOW)/results
ECO2_STAGE    = python3 flow/scripts/stage_key.py --stamps $(ECO2_FLOW)/stamps
ECO2_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_CONFIG  := $(ECO2_DIR)/config.mk
ORFS_ECO2     = $(call ORFS_IN,$(ECO2_WORK))
ECO2_SYNTH_INPUTS = $(ECO2_DESIGN) $(ECO2_RTL) $(ECO2_CONFIG) flow/config.mk flow/compact/config.mk \
  constraints/hummock_atg_func.sdc

.PHONY: eco2-synth

eco2-synth: FLOW_CONFIG := $(ECO2_CONFIG)
eco2-synth: eco2-src platform
	@$(ECO2_STAGE) check synth --file $(ECO2_SYNTH_INPUTS) --extra "$(FLOW_DONT_USE)" \
	    --result $(ECO2_RESULTS)/1_2_yosys.v || { \
	  rm -f $(ECO2_FLOW)/stamps/synth.key && \
	  $(ORFS_ECO2) clean_synth && \
	  $(ORFS_ECO2) synth && \
	  $(ECO2_STAGE) save synth --file $(ECO2_SYNTH_INPUTS) --extra "$(FLOW_DONT_USE)"; }

# The metal-only ECO on release 2.0's routed database: spares reconnected by
# the table, only the changed nets routed, on M2 to M4, with every other wire
# held, then the flow's final report and GDS in a flow folder of its own
ECO2_ROUTE_DIR := $(ECO2_FLOW)/eco
ECO2_ROUTE_THREADS ?= 4
ECO2_LAYOUT_INPUTS = $(addprefix $(ECO2_DIR)/,spares.txt eco2_gates.tcl eco2_route.sh eco2_route.tcl eco2_pass.py \
  eco2_splice.py eco2_def.py eco2_check.py eco2_drc.tcl eco2_import.tcl config.mk) \
  flow/config.mk flow/compact/config.mk $(COMPACT_RESULTS)/6_final.def

.PHONY: eco2-layout

eco2-layout: compact-finish
	@$(ECO2_STAGE) check layout --file $(ECO2_LAYOUT_INPUTS) $(COMPACT_RESULTS)/6_final.odb --extra "threads $(ECO2_ROUTE_THREADS)" \
	    --result $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.v || { \
	  rm -f $(ECO2_FLOW)/stamps/layout.key && mkdir -p $(ECO2_RESULTS) $(ECO2_ROUTE_DIR) && \
	  rm -f $(ECO2_RESULTS)/6_* && \
	  ECO2_START_ODB=$(COMPACT_RESULTS)/6_final.odb ECO2_SPARES=$(ECO2_DIR)/spares.txt \
	  ECO2_GATES_ODB=$(ECO2_ROUTE_DIR)/eco2_gates.odb ECO2_PATCHED_DEF=$(ECO2_ROUTE_DIR)/eco2_patched.def \
	    openroad -no_init -no_splash -exit $(ECO2_DIR)/eco2_gates.tcl > $(ECO2_ROUTE_DIR)/eco2_gates.log 2>&1 && \
	  grep '^eco2 pin' $(ECO2_ROUTE_DIR)/eco2_gates.log > $(ECO2_ROUTE_DIR)/eco2_pins.txt && \
	  ECO2_THREADS=$(ECO2_ROUTE_THREADS) PLATFORM_DIR=$(PLATFORM_BUILD) sh $(ECO2_DIR)/eco2_route.sh \
	    $(COMPACT_RESULTS)/6_final.def $(ECO2_ROUTE_DIR)/eco2_patched.def $(ECO2_ROUTE_DIR)/route && \
	  PLATFORM_DIR=$(PLATFORM_BUILD) ECO2_FINAL_DEF=$(ECO2_ROUTE_DIR)/route/final.def \
	  ECO2_ODB=$(ECO2_RESULTS)/6_1_fill.odb openroad -no_init -no_splash -exit $(ECO2_DIR)/eco2_import.tcl && \
	  cp $(COMPACT_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc && \
	  $(ORFS_ECO2) do-6_final.sdc do-6_report && \
	  $(ORFS_ECO2) do-gds && \
	  $(ECO2_STAGE) save layout --file $(ECO2_LAYOUT_INPUTS) $(COMPACT_RESULTS)/6_final.odb --extra "threads $(ECO2_ROUTE_THREADS)"; }

eco2-layout: FLOW_CONFIG := $(ECO2_CONFIG)

# four-state reset check of the eco2 copy, on its own design.json and RTL
.PHONY: eco2-xprop eco2-layout-checks eco2-floorplan-check

eco2-xprop: eco2-src
	bash $(ECO2_SRC)/tests/xprop/run.sh

# The compact floorplan check on the eco2 layout, with the spares that the
# ECO took exempt from the tie and open-output rules and checked as connected
eco2-floorplan-check:
	$(COMPACT_CHECK) --odb $(ECO2_RESULTS)/6_final.odb --floorplan-odb $(COMPACT_RESULTS)/2_floorplan.odb \
	  --config flow/compact/config.mk --used-spares $(ECO2_DIR)/spares.txt

# The project's layout checks on the eco2 layout: deleted layers, straps, SLVT
# share, scan shift through the derivative's chains, the four-state run of the
# eco2 copy, clock report and the compact floorplan
eco2-layout-checks:
	@status=0; \
	$(MAKE) -k --no-print-directory layout-checks FLOW_BUILD=$(ECO2_FLOW) FLOW_CONFIG=flow/compact/config.mk \
	  SCAN_BUILD=build/scan_eco2 SCAN_CHAINS=$(COMPACT_BUILD)/scan_chains.txt XPROP_CHECK=eco2-xprop || status=1; \
	$(MAKE) --no-print-directory eco2-floorplan-check || status=1; \
	exit $$status

# Hand-off views of release 2.1, beside those of the derivative
ECO2_VIEW_FILES = $(patsubst $(FLOW_BUILD)/%,$(ECO2_FLOW)/%,$(VIEW_FILES))

.PHONY: eco2-views

views: eco2-views

eco2-views: eco2-layout
	@$(ECO2_STAGE) check views --after layout --file $(VIEW_INPUTS) --result $(ECO2_VIEW_FILES) || \
	  $(MAKE) --no-print-directory -f flow/flow.mk views-write FLOW_BUILD=$(ECO2_FLOW) \
	    FLOW_CONFIG=$(ECO2_CONFIG) VIEWS_AFTER=layout

# Build, layout checks and sign-off of release 2.1 on a finished compact
# build. Each step runs even when one before it failed, and the target fails
# afterwards.
ECO2_SIGNOFF := signoff/hummock_atg_compact_eco2.toml
ECO2_RC = $(addprefix build/signoff/,$(addsuffix .rc,eco2_build eco2_layout_checks hummock_atg_compact_eco2))

.PHONY: signoff-compact-eco2 signoff-compact-eco2-recorded

signoff-compact-eco2: signoff-compact-eco2-recorded
	@for rc in $(ECO2_RC); do echo "$$(basename $$rc .rc): exit $$(cat $$rc)"; done; \
	  ! grep -qv '^0$$' $(ECO2_RC)

signoff-compact-eco2-recorded:
	@mkdir -p build/signoff && rm -f $(ECO2_RC)
	@$(MAKE) --no-print-directory eco2-views eco2-synth; echo $$? > build/signoff/eco2_build.rc
	@$(MAKE) -k --no-print-directory eco2-layout-checks; echo $$? > build/signoff/eco2_layout_checks.rc
	@signoff run $(ECO2_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/hummock_atg_compact_eco2; \
	  echo $$? > build/signoff/hummock_atg_compact_eco2.rc

# The eco2 layout with the spares it took and their nets highlighted
ECO2_PNG ?= $(ECO2_FLOW)/reports/eco2.png

.PHONY: eco2-picture
eco2-picture:
	@test -f $(ECO2_RESULTS)/6_final.odb || { echo "FAIL no database $(ECO2_RESULTS)/6_final.odb"; exit 1; }
	@rm -f $(ECO2_PNG) && mkdir -p $(dir $(ECO2_PNG))
	QT_QPA_PLATFORM=offscreen ODB=$(ECO2_RESULTS)/6_final.odb PNG=$(ECO2_PNG) WIDTH=1280 \
	  HIGHLIGHT="eco2_* $$(awk '/^spare_g/ {print $$1}' $(ECO2_DIR)/spares.txt | tr '\n' ' ')" \
	  openroad -no_init -no_splash -threads 4 -exit scripts/layout_picture.tcl
	@test -s $(ECO2_PNG) || { echo "FAIL no picture $(ECO2_PNG)"; exit 1; }
