# Murphi model checks

MODEL_OUT ?= build/model
MODEL_THREADS ?= 4

.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	python3 model/run_models.py --out $(MODEL_OUT) --threads $(MODEL_THREADS)
