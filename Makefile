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

test-quick: pytest ring-test bench

test: test-quick place early floorplan-check

# every stage to GDS and the hand-off views, the project's layout checks,
# then the whole sign-off. The sign-off runs even when a layout check fails,
# so every miss is known, and make still fails afterwards.
signoff: views
	@$(MAKE) -k --no-print-directory layout-checks; checks=$$?; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/hummock_atg; verdict=$$?; \
	test $$checks -eq 0 -a $$verdict -eq 0

clean:
	rm -rf build/flow build/signoff
