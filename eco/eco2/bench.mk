# eco2 cases and bench targets

# Every case is written again in the copy, so the cases of releases 1.0 to 2.0
# (CASE_NAMES of model/cases.mk) must come out byte for byte as they are locked.
ECO2_CASES :=
ECO2_THREADS ?= 4

.PHONY: eco2-cases-check eco2-bench eco2-old-src eco2-bench-old

eco2-cases-check: eco2-src
	@changed=""; for name in $(CASE_NAMES); do \
	  diff -r -q tests/cases/$$name $(ECO2_SRC)/tests/cases/$$name > /dev/null || changed="$$changed $$name"; \
	done; \
	if [ -n "$$changed" ]; then echo "eco2: the patched generator changed locked cases:$$changed"; exit 1; fi; \
	echo "eco2: $(words $(CASE_NAMES)) locked cases written unchanged"

eco2-bench: eco2-cases-check
	signoff run signoff/hummock_atg_compact_eco2.toml --only lock,design,bench -D design=$(ECO2_DESIGN) \
	  --out build/signoff/eco2_bench -j $(ECO2_THREADS)

# The old copy has every eco2 patch but the RTL fix, so release 2.0's RTL runs
# under the release 2.1 bench and cases.
ECO2_OLD_SRC := $(ECO2_BUILD)/old/src
ECO2_OLD_DESIGN := $(ECO2_BUILD)/old/design.json

eco2-old-src:
	$(call eco2_copy_src,$(ECO2_OLD_SRC),$(filter-out $(ECO2_DIR)/rtl.patch,$(ECO2_PATCHES)))
	@$(PYTHON) $(ECO1_DIR)/copy_design.py --copy $(ECO2_OLD_SRC) --out $(ECO2_OLD_DESIGN)
	@echo "eco2: patches without the RTL fix applied in $(ECO2_OLD_SRC)"

# Each line is a run and a text that its log must hold on release 2.0's RTL: a
# failure for each defect (F1 both ways on R and B, F2, F3), and a pass for the
# early responses changed while stalled and for the preload time-out that
# discards nothing.
ECO2_OLD_EXPECT := \
  "stalled|id_change_r: R_EARLY counted 1, the case expects 0" \
  "stalled|id_change_r_early: R_EARLY counted 0, the case expects 1" \
  "stalled|id_change_b: B_EARLY counted 1, the case expects 0" \
  "stalled|id_change_b_early: B_EARLY counted 0, the case expects 1" \
  "stalled|case early_change_r passed" \
  "stalled|case early_change_b passed" \
  "preload|case directed_wrap run 1 passed" \
  "preload|m_axi_rready rose 2 times in a run with THROTTLE 0000" \
  "preload|m_axi_bready rose 2 times in a run with THROTTLE 0000" \
  "preload|preload_hang: the run did not end by itself" \
  "preload|case preload_timeout passed"

eco2-bench-old: eco2-old-src
	@signoff run signoff/hummock_atg_compact_eco2.toml --only lock,design,bench -D design=$(ECO2_OLD_DESIGN) \
	  --out build/signoff/eco2_bench_old -j $(ECO2_THREADS); status=$$?; \
	if [ $$status -eq 0 ]; then echo "release 2.0's RTL passed the eco2 bench"; exit 1; fi; \
	missed=0; for item in $(ECO2_OLD_EXPECT); do \
	  log="build/signoff/eco2_bench_old/bench/run.test=$${item%%|*}.log"; \
	  grep -qF -- "$${item#*|}" $$log 2>/dev/null || { echo "not in $$log: $${item#*|}"; missed=1; }; \
	done; \
	[ $$missed -eq 0 ] || exit 1; \
	echo "release 2.0's RTL fails the eco2 bench on F1, F2 and F3 and passes the early and preload cases"
