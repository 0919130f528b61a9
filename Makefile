# ----------------------------------------------------------------------------
# Makefile: build, test and sign-off entry points
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
PYTHON       ?= /usr/bin/python3
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8

.DEFAULT_GOAL := test

PYMODEL_PYTHON := $(PYTHON)

include mk/pymodel.mk
include mk/model.mk
include mk/sim.mk
include mk/flow.mk
include mk/flow_top.mk
include mk/flow_back.mk
include mk/flow_top_back.mk
include mk/checks_post.mk
include mk/handoff.mk
include mk/ir.mk
include mk/eco.mk

# ============================================================================
# Sign-off runs while the design is open
# ============================================================================

.PHONY: signoff-bench signoff-mutants signoff-early signoff-early-band signoff-early-top

signoff-bench:
	$(SIGNOFF) run signoff/wsl_band.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/wsl_band.bench
	$(SIGNOFF) run signoff/wsl_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/wsl_top.bench

# The partition is tested where it stands, so the top's mutants cover both
signoff-mutants:
	$(SIGNOFF) run signoff/wsl_top.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/wsl_top.mutants

signoff-early: signoff-early-band signoff-early-top

signoff-early-band: build/wsl_band/5_place.odb
	$(SIGNOFF) run signoff/wsl_band.toml --early $< -j $(SIGNOFF_JOBS)

signoff-early-top: build/wsl_top/1_synth.v
	$(SIGNOFF) run signoff/wsl_top.toml --early $< -j $(SIGNOFF_JOBS)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

.PHONY: checks checks-band checks-selftest

targets_run = openroad -python -exit tests/checks/targets.py --

checks: checks-band checks-selftest

checks-band: build/wsl_band/5_place.odb
	$(targets_run) tests/checks/wsl_band.targets.toml $< 2>&1 | grep -E "^(PASS|FAIL|INFO|targets:)|Error"

# A wrong target file must fail the checker
checks-selftest: build/wsl_band/5_place.odb
	@if $(targets_run) tests/checks/wsl_band.bad.toml $< > build/checks_selftest.log 2>&1; then \
	  echo "FAIL  targets.py passed a wrong target file"; exit 1; \
	else \
	  echo "PASS  targets.py fails on a wrong target file ($$(grep -c '^FAIL' build/checks_selftest.log) failures)"; \
	fi

# ============================================================================
# Full build and sign-off
# ============================================================================

# The top is built on the routed partition's views. A sign-off verdict
# other than PASS or OPEN, or a failing own check, fails the target after
# every step has run.
final_views = TOP_BAND_ODB=build/wsl_band/6_final.odb TOP_BAND_SPEF=build/wsl_band/8_route.spef

.PHONY: signoff post-checks

signoff:
	status=0; \
	$(MAKE) band-final; \
	$(MAKE) band-views $(final_views); \
	$(SIGNOFF) run signoff/wsl_band.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) top-final $(final_views); \
	$(SIGNOFF) run signoff/wsl_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k post-checks $(final_views) || status=1; \
	$(MAKE) eco-src eco-synth eco-final $(final_views) || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) eco-post-checks $(final_views) || status=1; \
	exit $$status

post-checks: chain-order chain-order-selftest scan-shift-band scan-shift-selftest scan-shift-top \
             scan-capture-top scan-capture-selftest flat-timing-band flat-timing \
             flat-timing-selftest flat-timing-selftest-top fourstate checks handoff band-density

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: test

test: model-test flat-spef-test vectors signoff-bench signoff-mutants eco-bench fourstate band-place band-check checks band-views signoff-early
	@echo "make test: every step passed"
