# ----------------------------------------------------------------------------
# eco.mk: drain idle ECO, with its timing edits, on the routed top
# ----------------------------------------------------------------------------

# The frozen RTL and bench stay as they are. The ECO's RTL and bench are
# patched copies, and its layout is the frozen final database with one gate
# changed.
ECO_NAME         := drain_idle
ECO_DIR          := build/eco/$(ECO_NAME)
ECO_SRC          := $(ECO_DIR)/src
ECO_PATCHES      := eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/bench.patch
ECO_CONFIG       := signoff/wsl_top_$(ECO_NAME).toml
ECO_START        := $(top_dir)/6_final.odb
ECO_THREADS      := 8
ECO_GATE_CELL    := AND4x1_ASAP7_75t_L
ECO_GATE_NAME    := u_ingress/idle_ready_gate
ECO_FILL_REACH_UM := 3
# Delay buffer that the timing edits (eco/$(ECO_NAME)/timing.txt) add at an
# input pin: at SS about 17.7 ps of setup for 8.8 ps of hold at FF, the
# least setup for its hold of the kit's buffers in the frozen top's
# sign-off paths
ECO_INPUT_BUFFER := BUFx2_ASAP7_75t_SL
# Nets whose wires are destroyed beside the changed ones, for a router that
# stopped on them in an earlier attempt
ECO_EXTRA_NETS   ?=
ECO_BENCH_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_RTL_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

eco_run          = env $(top_env) FLOW_THREADS=$(ECO_THREADS) BUILD_DIR=$(ECO_DIR)
eco_log          := $(ECO_DIR)/logs

.PHONY: eco-src eco-bench eco-synth eco-route eco-final eco-signoff eco-post-checks

eco-src:    $(ECO_SRC)/design.json
eco-synth:  $(ECO_DIR)/1_synth.v
eco-route:  $(ECO_DIR)/8_eco.odb
eco-final:  $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds

# ============================================================================
# Patched sources
# ============================================================================

# design.json of the copy names the copy's files, from the project's root
$(ECO_SRC)/design.json: $(ECO_PATCHES) design.json $(ECO_RTL_FILES) $(ECO_BENCH_FILES)
	rm -rf $(ECO_SRC).tmp
	mkdir -p $(ECO_SRC).tmp
	cp -r rtl tb design.json $(ECO_SRC).tmp/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).tmp < $$patch; done
	$(PYTHON) -c 'import json, sys; path, root = sys.argv[1:]; \
	  design = json.load(open(path)); \
	  design["files"] = [root + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(path, "w"), indent=2)' $(ECO_SRC).tmp/design.json $(ECO_SRC)
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).tmp $(ECO_SRC)

# The testbench of the patched copy, and the same bench with the mend taken
# out, which must fail
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,faults -j $(SIGNOFF_JOBS) --out build/signoff/wsl_top_$(ECO_NAME).bench

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The reference netlist of equivalence, made as the frozen top's
$(ECO_DIR)/1_synth.v: $(ECO_SRC)/design.json flow/scripts/top_synth.tcl flow/scripts/synth.tcl $(top_config)
	@mkdir -p $(eco_log) $(ECO_DIR)/reports
	@echo "$@"; $(eco_run) RTL_FILES='$(addprefix $(ECO_SRC)/,$(TOP_RTL_FILES))' \
	  yosys -c flow/scripts/top_synth.tcl > $(eco_log)/1_synth.log 2>&1 \
	  || { tail -20 $(eco_log)/1_synth.log; exit 1; }
	@mv $(ECO_DIR)/1_synth.tmp.v $@

# ============================================================================
# Gate change and routing
# ============================================================================

$(ECO_DIR)/8_eco.odb: $(ECO_START) eco/$(ECO_NAME)/eco.py eco/$(ECO_NAME)/timing.txt $(top_route_config)
	@mkdir -p $(eco_log)
	@echo "$@"; $(eco_run) STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp SPEF_OUTPUT=$(ECO_DIR)/8_eco.spef \
	  ECO_GATE_CELL=$(ECO_GATE_CELL) ECO_GATE_NAME=$(ECO_GATE_NAME) ECO_FILL_REACH_UM=$(ECO_FILL_REACH_UM) \
	  ECO_INPUT_BUFFER=$(ECO_INPUT_BUFFER) ECO_EXTRA_NETS='$(ECO_EXTRA_NETS)' \
	  openroad -python -exit -threads $(ECO_THREADS) eco/$(ECO_NAME)/eco.py \
	  > $(eco_log)/8_eco.log 2>&1 || { grep -m 40 -E "ERROR|Error|^eco" $(eco_log)/8_eco.log; exit 1; }
	@grep -E "^eco" $(eco_log)/8_eco.log
	@mv $@.tmp $@

# ============================================================================
# Fill, final database and GDS
# ============================================================================

$(ECO_DIR)/9_final.odb: $(ECO_DIR)/8_eco.odb flow/scripts/top_final.tcl flow/scripts/top_stream.py \
                        $(TOP_BAND_GDS) $(TOP_BAND_LEF) $(top_final_config)
	@echo "$@"; $(eco_run) FINAL_STEP=final STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp \
	  FINAL_PREFIX=$(ECO_DIR)/6_final SPEF_INPUT=$(ECO_DIR)/8_eco.spef VIEWS_DIR=$(ECO_DIR)/views \
	  openroad -exit -no_init -threads $(ECO_THREADS) flow/scripts/top_final.tcl \
	  > $(eco_log)/9_final.log 2>&1 || { grep -m 40 -E "ERROR|Error" $(eco_log)/9_final.log; exit 1; }
	@grep -E "^\[(INFO|ERROR)\] top_stream|final:" $(eco_log)/9_final.log
	@mv $@.tmp $@

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds: $(ECO_DIR)/9_final.odb

# ============================================================================
# Sign-off and own checks of the ECO
# ============================================================================

eco-signoff: $(ECO_SRC)/design.json $(ECO_DIR)/1_synth.v $(ECO_DIR)/6_final.odb
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS)

# The hand-off views are written from the ECO's final database
eco-post-checks: $(ECO_DIR)/6_final.odb
	$(MAKE) -k post-checks POST_DIR=$(ECO_DIR)/checks_post HANDOFF_TOP_DIR=$(ECO_DIR) \
	  POST_TOP_NETLIST=$(ECO_DIR)/6_final.v POST_TOP_SPEF=$(ECO_DIR)/6_final.spef
