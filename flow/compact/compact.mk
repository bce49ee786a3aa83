# Compact derivative (release 2.0): the release 1.0 flow stages in a build
# folder of their own, with the compact settings and the patched copy of
# the sources (release 1.1's function). Included by the top Makefile.

COMPACT_BUILD   := build/flow_compact
COMPACT_RESULTS := $(COMPACT_BUILD)/results
COMPACT_CONFIG_FILES := flow/config.mk $(addprefix flow/compact/,config.mk tapcell.tcl link_column.tcl ring_node.tcl spares.tcl drop_link_region.tcl)
COMPACT_VARS = FLOW_BUILD=$(COMPACT_BUILD) FLOW_CONFIG=flow/compact/config.mk \
  FLOW_CONFIG_FILES="$(COMPACT_CONFIG_FILES)" FLOW_DESIGN=$(ECO1_DESIGN) ECO_ROUNDS=2
COMPACT_STAGES := synth floorplan place cts grt route eco finish

.PHONY: $(addprefix compact-,$(COMPACT_STAGES))

# Plain make, as in flow.mk, so that make -n runs no stage
$(addprefix compact-,$(COMPACT_STAGES)): compact-%: eco1-src
	@make --no-print-directory -f flow/flow.mk $* $(COMPACT_VARS) THREADS=$(THREADS)

# Hand-off views of the derivative, beside those of releases 1.0 and 1.1
.PHONY: compact-views compact-layout-checks signoff-compact signoff-compact-recorded

compact-views: eco1-src
	@make --no-print-directory -f flow/flow.mk views-1.0 $(COMPACT_VARS) THREADS=$(THREADS)

# The derivative's timing models against its own sign-off timing of the
# same layout (views-compare in flow.mk), and the comparison's bad case
.PHONY: compact-views-compare compact-views-compare-bad

compact-views-compare compact-views-compare-bad: compact-%: eco1-src
	@make --no-print-directory -f flow/flow.mk $* $(COMPACT_VARS) \
	  VIEWS_SIGNOFF=build/signoff/hummock_atg_compact THREADS=$(THREADS)

# The project's layout checks on the compact layout: deleted layers, straps,
# SLVT share, scan shift through its own chains, the four-state run of the
# patched copy, clock report and the compact floorplan
compact-layout-checks:
	@status=0; \
	$(MAKE) -k --no-print-directory layout-checks FLOW_BUILD=$(COMPACT_BUILD) FLOW_CONFIG=flow/compact/config.mk \
	  SCAN_BUILD=build/scan_compact SCAN_CHAINS=$(COMPACT_BUILD)/scan_chains.txt XPROP_CHECK=eco1-xprop || status=1; \
	$(MAKE) --no-print-directory compact-floorplan-check || status=1; \
	exit $$status

# Build, layout checks and sign-off of the derivative alone. Each step runs
# even when one before it failed, so that every miss is known, and the
# target fails afterwards.
COMPACT_SIGNOFF := signoff/hummock_atg_compact.toml

signoff-compact: signoff-compact-recorded
	@for rc in $(COMPACT_RC); do echo "$$(basename $$rc .rc): exit $$(cat $$rc)"; done; \
	  ! grep -qv '^0$$' $(COMPACT_RC)

COMPACT_RC = $(addprefix build/signoff/,$(addsuffix .rc,compact_build compact_layout_checks hummock_atg_compact))

signoff-compact-recorded:
	@mkdir -p build/signoff && rm -f $(COMPACT_RC)
	@$(MAKE) --no-print-directory compact-views; echo $$? > build/signoff/compact_build.rc
	@$(MAKE) -k --no-print-directory compact-layout-checks; echo $$? > build/signoff/compact_layout_checks.rc
	@signoff run $(COMPACT_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/hummock_atg_compact; \
	  echo $$? > build/signoff/hummock_atg_compact.rc
