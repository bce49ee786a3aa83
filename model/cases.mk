# testbench case folders from the reference model

PYTHON ?= python3
CASE_NAMES := workload random faults_r last_beat last_unexpected faults_b timeout log_full reset directed_one_id directed_wrap \
              late_aw unknown_all alternate timeout_held \
              timeout_all_r timeout_all_w wrap_held_write timeout_edge timeout_edge_w

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases $(CASE_NAMES)
