# ----------------------------------------------------------------------------
# pymodel.mk: reference model tests and golden vectors
# ----------------------------------------------------------------------------

PYMODEL_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYMODEL_BUILD   := $(PYMODEL_ROOT)/build/pymodel
PYMODEL_PYTHON  ?= python3
PYMODEL_VECTORS := tests/cases/golden_rounds.hex tests/cases/golden_rows.hex

# Bytecode is kept in the build folder to leave model/ clean.
PYMODEL_RUN     := PYTHONPYCACHEPREFIX=$(PYMODEL_BUILD)/pycache $(PYMODEL_PYTHON)

.PHONY: model-test vectors

# An empty collection fails too, because pytest then exits 5.
model-test:
	cd $(PYMODEL_ROOT) && $(PYMODEL_RUN) -m pytest -p no:cacheprovider -q model

# A golden file that is not yet committed fails the check as well.
vectors:
	cd $(PYMODEL_ROOT) && $(PYMODEL_RUN) model/gen_vectors.py --output tests/cases
	cd $(PYMODEL_ROOT) && git ls-files --error-unmatch $(PYMODEL_VECTORS)
	cd $(PYMODEL_ROOT) && git diff --exit-code -- $(PYMODEL_VECTORS)
