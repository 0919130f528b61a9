# ----------------------------------------------------------------------------
# sim.mk: testbench and four-state simulations
# ----------------------------------------------------------------------------

SIM_DIR        := build/tb
SIM_THREADS    ?= 3
VERILATOR      ?= verilator
IVERILOG       ?= /usr/local/bin/iverilog
VVP            ?= vvp
SIM_PYTHON     ?= /usr/bin/python3

# Sources named by design.json, with the project's cell and macro models
SIM_RTL        := $(shell $(SIM_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH      := $(shell $(SIM_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS     := tb/models/asap7_cells.sv rtl/models/fakeram_256x128.sv
SIM_PERIOD     := $(shell $(SIM_PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_PROGRAM    := $(SIM_DIR)/obj/wsl_tb

.PHONY: sim sim-build fourstate fourstate-selftest

# ============================================================================
# Verilator testbench
# ============================================================================

sim-build: $(SIM_PROGRAM)

$(SIM_PROGRAM): $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS) design.json
	mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(SIM_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  --top-module wsl_tb --Mdir $(SIM_DIR)/obj -o wsl_tb \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/build.log; exit 1; }

# One run per plusargs entry, from the project's root; a run passes when its
# last line is BENCH PASS
sim: $(SIM_PROGRAM)
	$(SIM_PYTHON) -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(SIM_DIR)/runs.txt
	failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_DIR)/$$(echo "$$name" | tr '=,+' '___').log; \
	  start=$$(date +%s.%N); \
	  $(SIM_PROGRAM) $$plusargs +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^$$\|^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    printf "PASS  %-40s %6.2f s\n" "$$name" "$$seconds"; \
	  else \
	    printf "FAIL  %-40s %6.2f s  (%s)\n" "$$name" "$$seconds" "$$log"; \
	    failed=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

# ============================================================================
# Four-state check
# ============================================================================

FOURSTATE_DIR := $(SIM_DIR)/fourstate

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	tests/fourstate/run.sh $(FOURSTATE_DIR) $(SIM_MODELS) $(SIM_RTL)

# The check must fail on a top whose scan_out is left undriven
fourstate-selftest:
	mkdir -p $(FOURSTATE_DIR)/broken
	sed 's/^\(\s*\)assign\s\+scan_out\s*=.*;/\1\/\/ driver removed/' rtl/wsl_top.sv > $(FOURSTATE_DIR)/broken/wsl_top.sv
	! cmp -s rtl/wsl_top.sv $(FOURSTATE_DIR)/broken/wsl_top.sv
	if tests/fourstate/run.sh $(FOURSTATE_DIR)/broken $(SIM_MODELS) \
	     $(filter-out rtl/wsl_top.sv,$(SIM_RTL)) $(FOURSTATE_DIR)/broken/wsl_top.sv; then \
	  echo "fourstate self-test: the broken top passed"; exit 1; \
	else \
	  echo "fourstate self-test: the broken top failed as it must"; \
	fi
