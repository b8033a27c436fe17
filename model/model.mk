PYTHON ?= python3
MODEL_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1
MODEL_BUILD := build/model

.PHONY: cases full-hd-cases model-test

cases:
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py tests/cases

full-hd-cases:
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py --full-hd build/bench/cases

# the committed cases must be exactly what the generator writes now
model-test:
	$(MODEL_ENV) $(PYTHON) model/test_model.py
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py $(MODEL_BUILD)/cases > /dev/null
	cd $(MODEL_BUILD)/cases && for file in *.hex; do cmp $$file $(CURDIR)/tests/cases/$$file || exit 1; done
