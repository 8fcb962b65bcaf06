# Reference model: bench vectors and the model's own tests

PYTHON ?= python3
MODEL_ENV := PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

.PHONY: vectors model-test

vectors:
	$(MODEL_ENV) $(PYTHON) model/gen_vectors.py --out tb/vectors

model-test:
	$(MODEL_ENV) $(PYTHON) -m pytest -q -p no:cacheprovider tests/model
