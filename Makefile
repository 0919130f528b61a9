# ----------------------------------------------------------------------------
# Makefile: build, test and sign-off entry points
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
PYTHON       ?= /usr/bin/python3
SIGNOFF      ?= signoff
THREADS      ?= 4

.DEFAULT_GOAL := test

include $(wildcard mk/*.mk)

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

.PHONY: signoff-bench signoff-bench-band signoff-bench-top

signoff-bench: signoff-bench-band signoff-bench-top

signoff-bench-band:
	$(SIGNOFF) run signoff/wsl_band.toml --only lock,design,bench

signoff-bench-top:
	$(SIGNOFF) run signoff/wsl_top.toml --only lock,design,bench

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: test

test: model-test signoff-bench
