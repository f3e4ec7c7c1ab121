# reference model and the bench's cases
PYTHON ?= python3

.PHONY: cases check-cases
cases:
	$(PYTHON) tests/gen_cases.py

check-cases:
	$(PYTHON) tests/gen_cases.py --check
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
