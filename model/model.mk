PYTHON ?= python3
BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_ENV := PYTHONPYCACHEPREFIX=$(abspath $(MODEL_BUILD))/pycache

.PHONY: cases cases-check model-test

cases:
	$(MODEL_ENV) $(PYTHON) model/cases.py

# regenerate into the build folder and compare with the committed cases
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_ENV) $(PYTHON) model/cases.py --out $(MODEL_BUILD)/cases
	diff -r -q tests/cases $(MODEL_BUILD)/cases

model-test:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(PYTHON) -m pytest -q -o cache_dir=$(abspath $(MODEL_BUILD))/pytest_cache model/test_model.py
