# Scan shift and four-state reset checks, included by the top Makefile

PYTHON ?= python3

.PHONY: xprop xprop-strict xprop-bad scan-netlist scan-shift scan-bad-cases scan-shift-bad

# four-state reset
xprop:
	bash tests/xprop/run.sh

xprop-strict:
	bash tests/xprop/run.sh --strict

# The copy of atg_issue.sv has no reset on the port valid register, so
# awvalid and arvalid stay unknown after reset and the run must fail.
XPROP_BAD := build/xprop/bad/atg_issue.sv

xprop-bad:
	@mkdir -p $(dir $(XPROP_BAD))
	@$(PYTHON) tests/xprop/bad_copy.py rtl/atg_issue.sv $(XPROP_BAD)
	@bash tests/xprop/run.sh $(XPROP_BAD) | tee build/xprop/bad/run.log; \
	  grep -q '^FAIL m_axi_awvalid known after reset' build/xprop/bad/run.log \
	    && echo "bad input failed as expected" || { echo "bad input was not caught"; exit 1; }

# scan shift on the newest placed or routed database
SCAN_ODB ?= $(firstword $(wildcard build/flow/results/6_final.odb) build/flow/results/3_place.odb)
SCAN_CHAINS ?= build/flow/scan_chains.txt
SCAN_NETLIST := build/scan/hummock_atg.v

scan-netlist:
	@test -f $(SCAN_ODB) || { echo "FAIL no database $(SCAN_ODB)"; echo "0 passed, 1 failed"; exit 1; }
	@mkdir -p build/scan
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_NETLIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/scan/write_netlist.tcl > build/scan/write_netlist.log 2>&1 \
	  || { echo "FAIL openroad, see build/scan/write_netlist.log"; echo "0 passed, 1 failed"; exit 1; }

scan-shift: scan-netlist
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --build build/scan/run

# The broken chain files are made from the flow's chain file and must be made
# again when the placement changes the chains.
scan-bad-cases:
	$(PYTHON) scripts/scan/bad_chains.py --chains $(SCAN_CHAINS) --out tests/cases/scan_bad

# Every chain file under tests/cases/scan_bad must make the check fail after
# it has read both files.
scan-shift-bad: scan-netlist
	@status=0; for chains in tests/cases/scan_bad/*.txt; do \
	  name=$$(basename $$chains .txt); \
	  $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $$chains --build build/scan/bad_$$name \
	    > build/scan/bad_$$name.log 2>&1; result=$$?; \
	  summary=$$(tail -1 build/scan/bad_$$name.log); \
	  if [ $$result -ne 0 ] && ! grep -q '^FAIL scan shift check ran' build/scan/bad_$$name.log; then \
	    echo "$$name: failed as expected ($$summary)"; grep '^FAIL' build/scan/bad_$$name.log; \
	  else \
	    echo "$$name: not caught ($$summary), see build/scan/bad_$$name.log"; status=1; \
	  fi; \
	done; exit $$status

# Layout checks on the final database, GDS and netlist
FINAL := build/flow/results/6_final
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

.PHONY: gds-layers strap-share slvt-share clock-report layout-checks layout-checks-bad

gds-layers:
	$(PYTHON_KLAYOUT) scripts/check_deleted_layers.py $(FINAL).gds

strap-share:
	$(PYTHON) scripts/strap_share.py $(FINAL).odb

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(FINAL).v

clock-report:
	@test -f $(FINAL).odb || { echo "FAIL no database $(FINAL).odb"; exit 1; }
	$(MAKE) --no-print-directory flow-clocks

layout-checks: gds-layers strap-share slvt-share scan-shift xprop clock-report

# Each layout check must fail on its bad input
layout-checks-bad:
	@status=0; \
	if $(PYTHON_KLAYOUT) scripts/check_deleted_layers.py tests/cases/deleted_layers/with_m8_v7.gds; then \
	  echo "deleted layers: bad GDS not caught"; status=1; else echo "deleted layers: bad GDS failed as expected"; fi; \
	if $(PYTHON) scripts/slvt_share.py tests/cases/slvt_share/too_many_slvt.v; then \
	  echo "SLVT share: bad netlist not caught"; status=1; else echo "SLVT share: bad netlist failed as expected"; fi; \
	mkdir -p build/flow/tests && openroad -exit -no_init tests/cases/strap_share/wide_straps.tcl > build/flow/tests/wide_straps.log 2>&1; \
	if $(PYTHON) scripts/strap_share.py build/flow/tests/wide_straps.odb; then \
	  echo "strap share: wide straps not caught"; status=1; else echo "strap share: wide straps failed as expected"; fi; \
	mkdir -p build/flow/tests/no_tree/results && cp build/flow/results/3_place.odb build/flow/tests/no_tree/results/4_cts.odb && \
	  cp build/flow/results/3_place.sdc build/flow/tests/no_tree/results/4_cts.sdc; \
	if $(MAKE) --no-print-directory flow-clocks FLOW_BUILD=build/flow/tests/no_tree > build/flow/tests/no_tree.log 2>&1; then \
	  echo "clock report: placed database without a tree not caught"; status=1; \
	else echo "clock report: placed database without a tree failed as expected"; grep 'FLW-095' build/flow/tests/no_tree.log; fi; \
	exit $$status
