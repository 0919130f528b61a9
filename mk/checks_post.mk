# ----------------------------------------------------------------------------
# checks_post.mk: chain order, scan simulation and flat timing after routing
# ----------------------------------------------------------------------------

POST_DIR            ?= build/checks_post
POST_THREADS        ?= 1
POST_PYTHON         ?= $(PYTHON)
POST_STA            ?= sta
POST_IVERILOG       ?= iverilog
POST_VVP            ?= vvp

# ============================================================================
# Inputs
# ============================================================================

# The partition's final stage writes no SPEF, and the route stage's
# extraction matches the final netlist, which adds only fill
POST_BAND_NETLIST   ?= build/wsl_band/6_final.v
POST_BAND_SPEF      ?= build/wsl_band/8_route.spef
POST_BAND_CHAINS    ?= build/wsl_band/reports/scan_chains.csv
POST_TOP_NETLIST    ?= build/wsl_top/6_final.v
POST_TOP_SPEF       ?= build/wsl_top/6_final.spef
POST_TOP_CHAINS     ?= build/wsl_top/reports/scan_chains.csv

POST_BAND_INSTANCES ?= u_band0 u_band1 u_band2 u_band3 u_band4 u_band5 u_band6 u_band7

# The chain order is a hand-off file
HANDOFF_DIR         ?= build/handoff
POST_CHAIN_ORDER    ?= $(HANDOFF_DIR)/wsl_top_chain_order.txt

POST_SLOW_LIBS      ?= $(TOP_KIT_SLOW_LIBS) $(TOP_SRAM_LIB)
POST_FAST_LIBS      ?= $(TOP_KIT_FAST_LIBS) $(TOP_SRAM_LIB)

# Cell functions are the same at every corner
POST_MODEL_LIBS     ?= $(TOP_KIT_SLOW_LIBS)

.PHONY: chain-order chain-order-selftest scan-shift-band scan-shift-top scan-shift-selftest
.PHONY: scan-capture-band scan-capture-top scan-capture-selftest
.PHONY: flat-timing flat-timing-band flat-timing-selftest flat-timing-selftest-top

# ============================================================================
# Chain order
# ============================================================================

# Traced through both final netlists and held to the flow's chain reports
# and to the specification's phases
chain_order = $(POST_PYTHON) flow/scripts/chain_order.py

chain-order: $(POST_CHAIN_ORDER)

$(POST_CHAIN_ORDER): $(POST_TOP_NETLIST) $(POST_BAND_NETLIST) $(POST_TOP_CHAINS) $(POST_BAND_CHAINS) \
                     flow/scripts/chain_order.py flow/scripts/netlist_logic.py
	$(chain_order) --top-netlist $(POST_TOP_NETLIST) --band-netlist $(POST_BAND_NETLIST) \
	  --top-chains $(POST_TOP_CHAINS) --band-chains $(POST_BAND_CHAINS) --output $@ -- $(POST_SLOW_LIBS)

# A partition netlist with a cut link leaves one flop of each partition on
# no chain, and a chain report with two flops swapped disagrees with the
# trace; each must stop the chain order
chain-order-selftest: $(POST_CHAIN_ORDER)
	mkdir -p $(POST_DIR)/chain_bad
	$(POST_PYTHON) tests/scan/bad_inputs.py $(POST_BAND_NETLIST) $(POST_BAND_CHAINS) $(POST_CHAIN_ORDER) \
	  $(POST_DIR)/chain_bad/inputs
	if $(chain_order) --top-netlist $(POST_TOP_NETLIST) \
	     --band-netlist $(POST_DIR)/chain_bad/inputs/$(notdir $(POST_BAND_NETLIST)) \
	     --top-chains $(POST_TOP_CHAINS) --band-chains $(POST_BAND_CHAINS) \
	     --output $(POST_DIR)/chain_bad/cut.txt -- $(POST_SLOW_LIBS) > $(POST_DIR)/chain_bad/cut.log 2>&1; then \
	  cat $(POST_DIR)/chain_bad/cut.log; echo "chain order self-test: a cut link passed"; exit 1; \
	fi
	grep "^CHAIN ORDER FAIL: 8 flops on no chain" $(POST_DIR)/chain_bad/cut.log
	if $(chain_order) --top-netlist $(POST_TOP_NETLIST) --band-netlist $(POST_BAND_NETLIST) \
	     --top-chains $(POST_TOP_CHAINS) --band-chains $(POST_DIR)/chain_bad/inputs/$(notdir $(POST_BAND_CHAINS)) \
	     --output $(POST_DIR)/chain_bad/swap.txt -- $(POST_SLOW_LIBS) > $(POST_DIR)/chain_bad/swap.log 2>&1; then \
	  cat $(POST_DIR)/chain_bad/swap.log; echo "chain order self-test: a swapped chain report passed"; exit 1; \
	fi
	grep "^CHAIN ORDER FAIL: chain 2 position" $(POST_DIR)/chain_bad/swap.log
	@echo "chain order self-test: the cut link and the swapped report fail as they must"

# ============================================================================
# Scan shift simulation
# ============================================================================

# Both levels shift the chains of the chain order file; the partition alone
# takes those of u_band0
scan_shift = $(POST_PYTHON) tests/scan/scan_shift.py --iverilog $(POST_IVERILOG) --vvp $(POST_VVP)

scan-shift-band: $(POST_CHAIN_ORDER)
	$(scan_shift) --level band --work $(POST_DIR)/scan_band \
	  --netlist $(POST_BAND_NETLIST) --chain-order $(POST_CHAIN_ORDER) -- $(POST_MODEL_LIBS)

# The top's netlist comes first; the partition's defines wsl_band
scan-shift-top: $(POST_CHAIN_ORDER)
	$(scan_shift) --level top --work $(POST_DIR)/scan_top \
	  --netlist $(POST_TOP_NETLIST) --netlist $(POST_BAND_NETLIST) \
	  --chain-order $(POST_CHAIN_ORDER) -- $(POST_MODEL_LIBS)

# One cut link in chain 1, two swapped flops in chain 2's order and one
# flipped unload parity in chain 3's must fail exactly those three chains
scan-shift-selftest: $(POST_CHAIN_ORDER)
	$(POST_PYTHON) tests/scan/bad_inputs.py $(POST_BAND_NETLIST) $(POST_BAND_CHAINS) $(POST_CHAIN_ORDER) \
	  $(POST_DIR)/scan_bad/inputs
	if $(scan_shift) --level band --work $(POST_DIR)/scan_bad --modified-netlist \
	     --netlist $(POST_DIR)/scan_bad/inputs/$(notdir $(POST_BAND_NETLIST)) \
	     --chain-order $(POST_DIR)/scan_bad/inputs/$(notdir $(POST_CHAIN_ORDER)) \
	     -- $(POST_MODEL_LIBS) > $(POST_DIR)/scan_bad/selftest.log 2>&1; then \
	  cat $(POST_DIR)/scan_bad/selftest.log; echo "scan shift self-test: the bad inputs passed"; exit 1; \
	fi
	awk '$$2 == "band" { result[$$1] = $$9; seen[$$1] = $$4; expected[$$1] = $$3; line[$$1] = $$0 } \
	     END { ok = result[0] == "PASS" && result[1] == "FAIL" && result[2] == "FAIL" && result[3] == "FAIL" \
	                && seen[1] == expected[1] - 1 && seen[2] == expected[2] && seen[3] == expected[3] \
	                && line[2] ~ /first wrong flop/ && line[3] ~ /unload parity wrong/; \
	           exit ok ? 0 : 1 }' $(POST_DIR)/scan_bad/report.txt \
	  || { cat $(POST_DIR)/scan_bad/selftest.log; echo "scan shift self-test: wrong chains failed"; exit 1; }
	grep -E "^[0-3] +band|chains pass" $(POST_DIR)/scan_bad/report.txt
	@echo "scan shift self-test: the cut link, the swapped order and the flipped parity fail as they must"

# ============================================================================
# Scan capture step
# ============================================================================

# Load every chain, one capture pulse in func mode, unload, and compare with
# the next state that the netlist's own cells give
scan_capture = $(POST_PYTHON) tests/scan/scan_capture.py --iverilog $(POST_IVERILOG) --vvp $(POST_VVP) \
	  --chain-order $(POST_CHAIN_ORDER) --macro-liberty $(TOP_SRAM_LIB)

scan-capture-top: $(POST_CHAIN_ORDER)
	$(scan_capture) --level top --work $(POST_DIR)/capture_top \
	  --netlist $(POST_TOP_NETLIST) --netlist $(POST_BAND_NETLIST) -- $(POST_MODEL_LIBS)

scan-capture-band: $(POST_CHAIN_ORDER)
	$(scan_capture) --level band --work $(POST_DIR)/capture_band \
	  --netlist $(POST_BAND_NETLIST) -- $(POST_MODEL_LIBS)

# A capture pulse with scan_en left high shifts instead, which must fail
scan-capture-selftest: $(POST_CHAIN_ORDER)
	mkdir -p $(POST_DIR)/capture_bad
	if $(scan_capture) --level band --work $(POST_DIR)/capture_bad --hold-scan-enable \
	     --netlist $(POST_BAND_NETLIST) -- $(POST_MODEL_LIBS) > $(POST_DIR)/capture_bad/selftest.log 2>&1; then \
	  cat $(POST_DIR)/capture_bad/selftest.log; echo "scan capture self-test: a capture with scan_en high passed"; exit 1; \
	fi
	grep -E "^(domain|u_band0|all) |^CAPTURE FAIL: [0-9]+ mismatches" $(POST_DIR)/capture_bad/selftest.log
	@echo "scan capture self-test: a capture with scan_en high fails as it must"

# ============================================================================
# Flat timing
# ============================================================================

# One session for each mode and corner; every run goes ahead and the target
# fails if any did
flat_run = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_DESIGN=$(3) FLAT_OUT=$(4) \
	  FLAT_LIBS="$$( [ $(2) = slow ] && echo '$(POST_SLOW_LIBS)' || echo '$(POST_FAST_LIBS)' )" \
	  FLAT_NETLISTS="$(5)" FLAT_PARTITION=$(6) FLAT_SPEF=$(7) FLAT_SDC="$(8)" \
	  $(POST_STA) -no_init -threads $(POST_THREADS) -exit flow/scripts/flat_timing.tcl \
	  > $(4)/flat_$(1)_$(2).log 2>&1

flat_report = if grep -q "^flat timing: PASS" $(1)/flat_$(2)_$(3).log; then \
	  echo "PASS  $(2) $(3)"; else echo "FAIL  $(2) $(3)  ($(1)/flat_$(2)_$(3).log)"; failed=1; fi; \
	  grep -hE "^(setup|hold|into|out_of|chain|incomplete|status)|FAIL" $(1)/flat_$(2)_$(3).log | sed 's/^/      /' || true

# The stitcher on a toy design of two levels, in CI
.PHONY: flat-spef-test
flat-spef-test:
	PYTHONPYCACHEPREFIX=build/pytest/pycache $(POST_PYTHON) -m pytest -p no:cacheprovider -q tests/flat/test_flat_spef.py

# The top's and the partition's SPEF, joined at the partition pins
flat_stitch = $(POST_PYTHON) flow/scripts/flat_spef.py $(1) $(POST_BAND_SPEF) wsl_band $(2) $(POST_BAND_INSTANCES)

flat-timing:
	mkdir -p $(POST_DIR)/flat_top
	$(call flat_stitch,$(POST_TOP_SPEF),$(POST_DIR)/flat_top/flat.spef)
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    start=$$(date +%s); \
	    $(call flat_run,$${mode},$${corner},wsl_top,$(POST_DIR)/flat_top,$(POST_TOP_NETLIST) $(POST_BAND_NETLIST),wsl_band,$(POST_DIR)/flat_top/flat.spef,constraints/wsl_top_$$mode.sdc) || true; \
	    $(call flat_report,$(POST_DIR)/flat_top,$${mode},$${corner}); \
	    echo "      $$(( $$(date +%s) - start )) s"; \
	  done; \
	done; \
	exit $$failed

flat-timing-band:
	mkdir -p $(POST_DIR)/flat_band
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call flat_run,$${mode},$${corner},wsl_band,$(POST_DIR)/flat_band,$(POST_BAND_NETLIST),,$(POST_BAND_SPEF),constraints/wsl_band_$$mode.sdc) || true; \
	    $(call flat_report,$(POST_DIR)/flat_band,$${mode},$${corner}); \
	  done; \
	done; \
	exit $$failed

# A missing SPEF, one cut mid-line and one with most nets left out must
# each stop the run
flat-timing-selftest:
	mkdir -p $(POST_DIR)/flat_bad
	head -c 2000000 $(POST_BAND_SPEF) > $(POST_DIR)/flat_bad/cut.spef
	if $(call flat_run,func,slow,wsl_band,$(POST_DIR)/flat_bad,$(POST_BAND_NETLIST),,$(POST_DIR)/flat_bad/none.spef,constraints/wsl_band_func.sdc); then \
	  echo "flat timing self-test: a missing SPEF passed"; exit 1; fi
	grep "^flat timing: FAIL" $(POST_DIR)/flat_bad/flat_func_slow.log
	if $(call flat_run,func,slow,wsl_band,$(POST_DIR)/flat_bad,$(POST_BAND_NETLIST),,$(POST_DIR)/flat_bad/cut.spef,constraints/wsl_band_func.sdc); then \
	  echo "flat timing self-test: a cut SPEF passed"; exit 1; fi
	grep "^flat timing: FAIL" $(POST_DIR)/flat_bad/flat_func_slow.log
	awk '/^\*D_NET/ { nets++ } nets < 2000' $(POST_BAND_SPEF) > $(POST_DIR)/flat_bad/short.spef
	if $(call flat_run,func,slow,wsl_band,$(POST_DIR)/flat_bad,$(POST_BAND_NETLIST),,$(POST_DIR)/flat_bad/short.spef,constraints/wsl_band_func.sdc); then \
	  echo "flat timing self-test: a SPEF without most nets passed"; exit 1; fi
	grep "^flat timing: FAIL" $(POST_DIR)/flat_bad/flat_func_slow.log
	@echo "flat timing self-test: a missing, a cut and a short SPEF fail as they must"

# A top SPEF that lost one load of a net outside the partitions must stop
# the run once stitched; so must the top's SPEF unstitched, and the
# stitcher itself on a partition that the top does not hold
flat-timing-selftest-top:
	mkdir -p $(POST_DIR)/flat_bad_top
	$(POST_PYTHON) tests/flat/partial_spef.py $(POST_TOP_SPEF) $(POST_DIR)/flat_bad_top/partial.spef u_band
	$(call flat_stitch,$(POST_DIR)/flat_bad_top/partial.spef,$(POST_DIR)/flat_bad_top/flat.spef)
	if $(call flat_run,func,slow,wsl_top,$(POST_DIR)/flat_bad_top,$(POST_TOP_NETLIST) $(POST_BAND_NETLIST),wsl_band,$(POST_DIR)/flat_bad_top/flat.spef,constraints/wsl_top_func.sdc); then \
	  echo "flat timing self-test: a top SPEF with a cut load passed"; exit 1; fi
	grep "^flat timing: FAIL" $(POST_DIR)/flat_bad_top/flat_func_slow.log
	if $(call flat_run,func,slow,wsl_top,$(POST_DIR)/flat_bad_top,$(POST_TOP_NETLIST) $(POST_BAND_NETLIST),wsl_band,$(POST_TOP_SPEF),constraints/wsl_top_func.sdc); then \
	  echo "flat timing self-test: an unstitched top SPEF passed"; exit 1; fi
	grep "^flat timing: FAIL" $(POST_DIR)/flat_bad_top/flat_func_slow.log
	if $(POST_PYTHON) flow/scripts/flat_spef.py $(POST_TOP_SPEF) $(POST_BAND_SPEF) wsl_band $(POST_DIR)/flat_bad_top/none.spef u_nowhere; then \
	  echo "flat timing self-test: the stitcher passed a partition that the top does not hold"; exit 1; fi
	@echo "flat timing self-test: a top SPEF with a cut load, an unstitched top SPEF and a missing partition fail as they must"

# ============================================================================
# Placed density map of the partition
# ============================================================================

# Cell density in 2 um bins on the final partition, with the channel
# between the bank columns reported on its own; the map is committed
POST_DENSITY_BIN_UM ?= 2.0
POST_DENSITY_IMAGE  ?= doc/images/wsl_band_density.png

.PHONY: band-density

band-density: $(POST_DIR)/band_density.txt

$(POST_DIR)/band_density.txt: build/wsl_band/6_final.odb flow/scripts/density_map.py
	@mkdir -p $(POST_DIR) $(dir $(POST_DENSITY_IMAGE))
	openroad -python -exit flow/scripts/density_map.py -- $< $(POST_DENSITY_IMAGE) $@.tmp \
	  $(POST_DENSITY_BIN_UM) > $(POST_DIR)/band_density.log 2>&1 || { tail -5 $(POST_DIR)/band_density.log; exit 1; }
	@mv $@.tmp $@
	@cat $@
