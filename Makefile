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

test-quick: pytest ring-test golden-check bench

test: test-quick place early floorplan-check

# every stage to GDS and the hand-off views, the project's layout checks,
# then the whole sign-off. The sign-off runs even when a layout check fails,
# so every miss is known, and make still fails afterwards. The sign-off is on
# a line of its own, because make -n runs every line that calls make.
# SIGNOFF_FLAGS=--release makes it a release run, which compares its figures
# with runs/signoff.csv; --record, which writes that file, needs a run of its own.
SIGNOFF_FLAGS ?=

signoff: views
	@mkdir -p build/signoff; $(MAKE) -k --no-print-directory layout-checks; echo $$? > build/signoff/layout_checks.rc
	@signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/hummock_atg; verdict=$$?; \
	test "$$(cat build/signoff/layout_checks.rc)" = 0 -a $$verdict -eq 0

clean:
	rm -rf build/flow build/signoff
