# Reference model: decoder cross-check and testbench cases

PYTHON ?= python3
MODEL_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1
MODEL_SOURCES := $(wildcard model/*.py)

# MODEL_CORRUPT=1 codes one level wrong in the first stream, so the check must fail
MODEL_CHECK_FLAGS := $(if $(filter 1,$(MODEL_CORRUPT)),--corrupt)

.PHONY: model cases

model:
	$(MODEL_ENV) $(PYTHON) model/venc_model.py check --work build/model/check $(MODEL_CHECK_FLAGS)

cases:
	$(MODEL_ENV) $(PYTHON) model/venc_model.py cases --out tests/cases --trace build/model/trace
