# Hummock-ATG block build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/hummock_atg.toml
THREADS ?= 8

.PHONY: all test test-quick bench early floorplan-check signoff model cases ring-test pytest clean

all: place

include flow/flow.mk
include model/model.mk
include model/cases.mk
include scripts/checks.mk
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk
include flow/compact/compact.mk
include scripts/compact_checks.mk

# reference model and unit tests
pytest:
	$(PYTHON) -m pytest -q model

ring-test:
	bash tests/ring/run.sh

# RTL checks that CI runs on every landing
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/results/3_3_place_gp.odb --out build/signoff/early

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py --odb build/flow/results/3_3_place_gp.odb --config flow/config.mk

test-quick: pytest ring-test golden-check rcheck-idle bench eco1-bench eco2-bench eco2-bench-old

test: test-quick place early floorplan-check compact-floorplan-ci

# The compact derivative first (make signoff-compact, recorded, so that
# the rest still runs when it fails), then release 2.1's ECO on it (make
# signoff-compact-eco2, recorded the same way), then every stage to GDS and
# the hand-off views, the project's layout checks and the whole sign-off of
# release 1.0, then the same for the eco1 ECO on its database. Each sign-off
# runs even when a layout check fails, so every miss is known, and make still
# fails afterwards. The sign-offs are on lines of their own, because make -n
# runs every line that calls make.
# SIGNOFF_FLAGS=--release makes them release runs, which compare their
# figures with runs/signoff.csv; --record, which writes that file, needs a run
# of its own.
SIGNOFF_FLAGS ?=
ECO1_CONFIG := signoff/hummock_atg_eco1.toml

signoff: signoff-compact-recorded signoff-compact-eco2-recorded views-1.0
	@mkdir -p build/signoff && rm -f $(RELEASE_RC)
	@$(MAKE) -k --no-print-directory layout-checks; echo $$? > build/signoff/layout_checks.rc
	@signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/hummock_atg; \
	  echo $$? > build/signoff/hummock_atg.rc
	@$(MAKE) --no-print-directory eco1-views eco1-synth; echo $$? > build/signoff/eco1_build.rc
	@$(MAKE) -k --no-print-directory eco1-layout-checks; echo $$? > build/signoff/eco1_layout_checks.rc
	@signoff run $(ECO1_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/hummock_atg_eco1; \
	  echo $$? > build/signoff/hummock_atg_eco1.rc
	@for rc in $(COMPACT_RC) $(ECO2_RC) $(RELEASE_RC); do echo "$$(basename $$rc .rc): exit $$(cat $$rc)"; done; \
	  ! grep -qv '^0$$' $(COMPACT_RC) $(ECO2_RC) $(RELEASE_RC)

RELEASE_RC = $(addprefix build/signoff/,$(addsuffix .rc,layout_checks hummock_atg eco1_build eco1_layout_checks hummock_atg_eco1))

clean:
	rm -rf build/flow build/flow_compact build/flow_compact_eco2 build/eco2 build/signoff
