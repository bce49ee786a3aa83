# testbench case folders from the reference model

PYTHON ?= python3
CASE_NAMES := workload random faults_r faults_b timeout log_full reset directed_one_id directed_wrap

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases $(CASE_NAMES)
