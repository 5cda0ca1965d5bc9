# Bench cases and the reference model

CASES_PYTHON ?= python3
CASES_NAMES := workload random_bank miss table_full wide_nodes backpressure resets collisions partial far_targets \
              crowded_set crowded_set_wide leaf_miss

.PHONY: cases check-cases test-model

cases:
	$(CASES_PYTHON) model/make_cases.py

check-cases:
	$(CASES_PYTHON) model/make_cases.py --check

# The last command runs the image check on the bad image and passes only when
# that check fails for the bank rule.
test-model:
	$(CASES_PYTHON) model/test_reference.py
	$(CASES_PYTHON) model/image.py $(CASES_NAMES:%=tests/cases/%/image.hex)
	$(CASES_PYTHON) model/image.py tests/cases/bad_image/image.hex 2>&1 | grep 'breaks the bank rule'
