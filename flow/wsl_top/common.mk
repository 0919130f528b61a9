# ----------------------------------------------------------------------------
# common.mk: wsl_top design, kit views, partition views and constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================

TOP_DESIGN_NAME       := wsl_top
TOP_BUILD_DIR         := build/wsl_top
TOP_FLOW_THREADS      := 14
TOP_RTL_FILES         := rtl/wsl_pkg.sv \
                         rtl/wsl_clock_gate.sv \
                         rtl/wsl_clock_mux.sv \
                         rtl/wsl_clock_reset.sv \
                         rtl/wsl_axi_regs.sv \
                         rtl/wsl_config_sync.sv \
                         rtl/wsl_ingress.sv \
                         rtl/wsl_distributor.sv \
                         rtl/wsl_spine_pipe.sv \
                         rtl/wsl_window_seq.sv \
                         rtl/wsl_release_scoreboard.sv \
                         rtl/wsl_crossbar_landing.sv \
                         rtl/wsl_crossbar_port.sv \
                         rtl/wsl_crossbar.sv \
                         rtl/wsl_top.sv

# ============================================================================
# Kit views
# ============================================================================

TOP_PLATFORM_DIR      := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR           := $(TOP_PLATFORM_DIR)/lib/NLDM

# Flops and clock buffers come from the first Vt
TOP_VT_LIST           := L R SL
top_vt_libs            = $(foreach vt,$(TOP_VT_LIST),\
                           $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                           $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                           $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                           $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                           $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

TOP_KIT_SLOW_LIBS     := $(strip $(call top_vt_libs,SS))
TOP_KIT_TYPICAL_LIBS  := $(strip $(call top_vt_libs,TT))
TOP_KIT_FAST_LIBS     := $(strip $(call top_vt_libs,FF))
TOP_SRAM_LIB          := $(TOP_LIB_DIR)/fakeram_256x128.lib
TOP_TECH_LEF          := $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS         := $(foreach vt,$(TOP_VT_LIST),$(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_SET_RC_TCL        := $(TOP_PLATFORM_DIR)/setRC.tcl
TOP_TRACKS_TCL        := $(TOP_PLATFORM_DIR)/openRoad/make_tracks.tcl

# The platform's congestion bars, scan flops and gates kept for their own
# steps, and DFFHQx4, which has no scan twin
TOP_DONT_USE          := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ============================================================================
# Partition views
# ============================================================================

# The partition's ports, for synthesis before its views exist
TOP_BAND_NAME         := wsl_band
TOP_BAND_RTL_FILES    := rtl/wsl_pkg.sv \
                         rtl/wsl_clock_gate.sv \
                         rtl/wsl_sram_256x128.sv \
                         rtl/wsl_band_config.sv \
                         rtl/wsl_band_agen.sv \
                         rtl/wsl_band_history.sv \
                         rtl/wsl_band_cutter.sv \
                         rtl/wsl_band_slab_fifo.sv \
                         rtl/wsl_band_link.sv \
                         rtl/wsl_band.sv

# Views are written from the partition's latest database
TOP_BAND_ODB          ?= build/wsl_band/5_place.odb
TOP_BAND_SPEF         ?=
TOP_BAND_VIEWS        ?= build/wsl_band/views
TOP_BAND_LEF          := $(TOP_BAND_VIEWS)/wsl_band.lef
TOP_BAND_LIB_SLOW     := $(TOP_BAND_VIEWS)/wsl_band_ss.lib
TOP_BAND_LIB_TYPICAL  := $(TOP_BAND_VIEWS)/wsl_band_tt.lib
TOP_BAND_LIB_FAST     := $(TOP_BAND_VIEWS)/wsl_band_ff.lib


# ============================================================================
# Constraints
# ============================================================================

# The flow reads the functional SDC with test_mode and scan_en released, so
# that shift paths are repaired too
TOP_FLOW_SDC          := constraints/wsl_top_flow.sdc
TOP_MODE_SDCS         := constraints/wsl_top_func.sdc constraints/wsl_top_shift.sdc
TOP_SDC_FILES         := constraints/wsl_top_common.sdc $(TOP_MODE_SDCS) $(TOP_FLOW_SDC)
