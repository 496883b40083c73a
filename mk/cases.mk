PYTHON ?= python3

.PHONY: cases model-check

cases: model/gen_cases.py model/huningue_model.py
	$(PYTHON) model/gen_cases.py

model-check: model/test_model.py model/huningue_model.py
	$(PYTHON) model/test_model.py
