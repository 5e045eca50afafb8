MODEL_PYTHON ?= python3
MODEL_ENV := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

.PHONY: model-test model-vectors model-check model-figures

model-test:
	$(MODEL_ENV) $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider model/tests

model-vectors:
	$(MODEL_ENV) $(MODEL_PYTHON) model/gen_cases.py

# Regenerate into build/ and compare, so that stale committed vectors fail.
# The flow's and the CLIP ECO's cases are written by hand, not by the model.
model-check:
	rm -rf build/model/cases
	$(MODEL_ENV) $(MODEL_PYTHON) model/gen_cases.py --out build/model/cases
	diff -r -x README.rst -x flow -x 'clip_*' build/model/cases tests/cases

model-figures:
	$(MODEL_ENV) $(MODEL_PYTHON) model/figures.py
