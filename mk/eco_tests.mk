.PHONY: eco-tests eco-cases eco-model-check

# REVISED BENCH
# The revised bench is the bench with eco/tests.patch applied to a fresh copy beside the revised RTL,
# as strictly as the RTL patch: no fuzz, and a reject stops the build.
ECO_TESTS_PATCH ?= eco/tests.patch

eco-tests:
	rm -rf $(ECO_RTL_ROOT)/tb
	mkdir -p $(ECO_RTL_ROOT)
	cp -R tb $(ECO_RTL_ROOT)/tb
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(ECO_RTL_ROOT) -i $(abspath $(ECO_TESTS_PATCH))

# REVISED CASES
# The check generates every base case again with the revised model, which must give the stored
# files byte for byte, and compares the revised cases with what the models give now.
eco-cases: model/gen_eco_cases.py model/huningue_eco_model.py model/huningue_model.py
	$(PYTHON) model/gen_eco_cases.py

eco-model-check: model/gen_eco_cases.py model/huningue_eco_model.py model/huningue_model.py
	$(PYTHON) model/gen_eco_cases.py --check
