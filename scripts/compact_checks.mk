# Compact derivative floorplan checks, included by the top Makefile after flow/compact/compact.mk

PYTHON ?= python3
COMPACT_CHECK = $(PYTHON) scripts/check_floorplan.py --variant compact
COMPACT_PLACED ?= $(COMPACT_RESULTS)/3_3_place_gp.odb
COMPACT_FLOORPLAN ?= $(COMPACT_RESULTS)/2_floorplan.odb
COMPACT_BAD ?= $(COMPACT_BUILD)/tests/check_floorplan
COMPACT_CASES := tests/compact_floorplan
# the release 1.0 cases that serve the compact outline as they are
RELEASE_CASES := tests/cases/check_floorplan

.PHONY: compact-floorplan-check compact-floorplan-check-bad compact-floorplan-ci compact-ci-synth

# Check on the placed database. It does not run the compact flow first
# (make compact-place does).
compact-floorplan-check:
	$(COMPACT_CHECK) --odb $(COMPACT_PLACED) --floorplan-odb $(COMPACT_FLOORPLAN) --config flow/compact/config.mk

# Bad inputs. The recipes that use these set the shell variable out to the
# folder for the copies and logs.

# name, arguments, the check that must fail
define compact_bad_check
if $(COMPACT_CHECK) $(2) > $$out/$(1).txt 2>&1; then \
  echo "compact floorplan $(1): not caught"; status=1; \
elif grep -q '^FAIL $(3):' $$out/$(1).txt; then \
  echo "compact floorplan $(1): failed as expected"; grep '^FAIL' $$out/$(1).txt; \
else echo "compact floorplan $(1): failed, but not on $(3), see $$out/$(1).txt"; status=1; fi;
endef

# case script, database it copies, arguments, the check that must fail
define compact_bad_database
if ODB=$(2) OUT=$$out/$(1).odb openroad -no_init -no_splash -threads 4 -exit \
    $(firstword $(wildcard $(COMPACT_CASES)/$(1).tcl $(RELEASE_CASES)/$(1).tcl)) > $$out/$(1)_odb.log 2>&1; then \
  $(call compact_bad_check,$(1),--odb $$out/$(1).odb $(3),$(4)) \
else echo "compact floorplan $(1): database not written, see $$out/$(1)_odb.log"; status=1; fi;
endef

# Cases that need only the floorplan database given as the argument
COMPACT_FLOORPLAN_ARGS = --floorplan-only --config flow/compact/config.mk

define compact_floorplan_cases
$(call compact_bad_database,wider_die,$(1),$(COMPACT_FLOORPLAN_ARGS),die box) \
$(call compact_bad_check,compact_config_other_outline,--floorplan-only --odb $(1) \
  --config $(COMPACT_CASES)/compact_config_other_outline.mk,outline settings) \
$(call compact_bad_database,compact_bank_channel,$(1),$(COMPACT_FLOORPLAN_ARGS),macro row) \
$(call compact_bad_database,compact_log_north,$(1),$(COMPACT_FLOORPLAN_ARGS),log macro) \
$(call compact_bad_database,compact_band_east,$(1),$(COMPACT_FLOORPLAN_ARGS),south pin gap) \
$(call compact_bad_database,compact_south_pin_west,$(1),$(COMPACT_FLOORPLAN_ARGS),south pins) \
$(call compact_bad_database,compact_link_pin_low,$(1),$(COMPACT_FLOORPLAN_ARGS),link pin band) \
$(call compact_bad_database,compact_spare_groups_missing,$(1),$(COMPACT_FLOORPLAN_ARGS),spare groups) \
$(call compact_bad_database,compact_spare_placed,$(1),$(COMPACT_FLOORPLAN_ARGS),spare placement) \
$(call compact_bad_database,compact_spare_split,$(1),$(COMPACT_FLOORPLAN_ARGS),spare rows) \
$(call compact_bad_database,compact_spare_off_grid,$(1),$(COMPACT_FLOORPLAN_ARGS),spare grid) \
$(call compact_bad_database,compact_spare_untied,$(1),$(COMPACT_FLOORPLAN_ARGS),spare ties) \
$(call compact_bad_database,compact_spare_output,$(1),$(COMPACT_FLOORPLAN_ARGS),spare outputs) \
$(call compact_bad_database,compact_spare_flop_clock,$(1),$(COMPACT_FLOORPLAN_ARGS),spare flops) \
$(call compact_bad_database,compact_no_region,$(1),$(COMPACT_FLOORPLAN_ARGS),link region) \
$(call compact_bad_database,compact_link_group_short,$(1),$(COMPACT_FLOORPLAN_ARGS),link registers)
endef

# Every case must fail on the check it names
compact-floorplan-check-bad:
	@mkdir -p $(COMPACT_BAD)
	@status=0; out=$(COMPACT_BAD); \
	$(call compact_floorplan_cases,$(COMPACT_FLOORPLAN)) \
	$(call compact_bad_database,compact_link_register_out,$(COMPACT_PLACED), \
	  --floorplan-odb $(COMPACT_FLOORPLAN) --config flow/compact/config.mk,link registers placed) \
	$(call compact_bad_database,cut_chain,$(COMPACT_PLACED), \
	  --floorplan-odb $(COMPACT_FLOORPLAN) --config flow/compact/config.mk,every register on a chain) \
	exit $$status

# CI: the compact floorplan of the release 1.0 netlist, in a build folder of
# its own, then its check and the bad cases that need no placement. Both
# releases have the same macros and ports, so the netlist that CI has
# already synthesized stands in for the patched copy, and the CI build never
# reads build/eco1.
COMPACT_CI := build/flow_compact_ci
COMPACT_CI_THREADS ?= 4
COMPACT_CI_VARS = FLOW_BUILD=$(COMPACT_CI) FLOW_CONFIG=flow/compact/config.mk \
  FLOW_CONFIG_FILES="$(COMPACT_CONFIG_FILES)" FLOW_DESIGN=design.json THREADS=$(COMPACT_CI_THREADS) \
  VERILOG_FILES="$(abspath $(RTL_FILES))"
COMPACT_CI_SYNTH := 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc

# The platform is shared by every build folder and its key has no upstream
# stage, so release 1.0's key holds for this folder too. Copying it keeps
# the floorplan from deriving the platform again.
compact-floorplan-ci: synth
	@mkdir -p $(COMPACT_CI)/results $(COMPACT_CI)/stamps $(COMPACT_CI)/tests/check_floorplan
	@for file in $(COMPACT_CI_SYNTH); do \
	  cmp -s $(FLOW_RESULTS)/$$file $(COMPACT_CI)/results/$$file || cp $(FLOW_RESULTS)/$$file $(COMPACT_CI)/results/; \
	done
	@cp $(FLOW_BUILD)/stamps/platform.key $(COMPACT_CI)/stamps/
	@make --no-print-directory -f flow/flow.mk -f scripts/compact_checks.mk compact-ci-synth $(COMPACT_CI_VARS)
	@make --no-print-directory -f flow/flow.mk floorplan $(COMPACT_CI_VARS)
	@status=0; out=$(COMPACT_CI)/tests/check_floorplan; \
	$(COMPACT_CHECK) $(COMPACT_FLOORPLAN_ARGS) --odb $(COMPACT_CI)/results/2_floorplan.odb || status=1; \
	$(call compact_floorplan_cases,$(COMPACT_CI)/results/2_floorplan.odb) \
	exit $$status

# The synthesis stage of the CI build: the copied netlist stands, and only
# the core size report is made on the compact outline. It saves the key
# that the flow's synth target checks, so the floorplan that follows does
# not synthesize again. Run only from compact-floorplan-ci, which sets the
# flow variables on the command line.
compact-ci-synth:
	@$(STAGE) check synth --after platform --file $(SYNTH_INPUTS) --extra "$(FLOW_DONT_USE)" \
	    --result $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/reports/core_size.txt || { \
	  rm -f $(FLOW_BUILD)/stamps/synth.key && \
	  $(call ORFS_RUN,core_size.tcl,1_3_core_size) && \
	  $(STAGE) save synth --after platform --file $(SYNTH_INPUTS) --extra "$(FLOW_DONT_USE)"; }
