# ----------------------------------------------------------------------------
# common.mk: wsl_band design, kit views and constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================

BAND_DESIGN_NAME      := wsl_band
BAND_BUILD_DIR        := build/wsl_band
BAND_FLOW_THREADS     := 4
BAND_RTL_FILES        := rtl/wsl_pkg.sv \
                         rtl/wsl_clock_gate.sv \
                         rtl/wsl_sram_256x128.sv \
                         rtl/wsl_band_config.sv \
                         rtl/wsl_band_agen.sv \
                         rtl/wsl_band_history.sv \
                         rtl/wsl_band_cutter.sv \
                         rtl/wsl_band_slab_fifo.sv \
                         rtl/wsl_band_link.sv \
                         rtl/wsl_band.sv

# ============================================================================
# Kit views
# ============================================================================

BAND_PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7
BAND_LIB_DIR          := $(BAND_PLATFORM_DIR)/lib/NLDM

# Flops and clock buffers come from the first Vt
BAND_VT_LIST          := L R SL
band_vt_libs           = $(foreach vt,$(BAND_VT_LIST),\
                           $(BAND_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                           $(BAND_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                           $(BAND_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                           $(BAND_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                           $(BAND_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

BAND_SLOW_LIBS        := $(strip $(call band_vt_libs,SS))
BAND_FAST_LIBS        := $(strip $(call band_vt_libs,FF))
BAND_SRAM_LIB         := $(BAND_LIB_DIR)/fakeram_256x128.lib
BAND_SRAM_LEF         := $(BAND_PLATFORM_DIR)/lef/fakeram_256x128.lef
BAND_TECH_LEF         := $(BAND_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
BAND_CELL_LEFS        := $(foreach vt,$(BAND_VT_LIST),$(BAND_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BAND_SET_RC_TCL       := $(BAND_PLATFORM_DIR)/setRC.tcl
BAND_TRACKS_TCL       := $(BAND_PLATFORM_DIR)/openRoad/make_tracks.tcl

# The platform's congestion bars, scan flops and gates kept for their own
# steps, and DFFHQx4, which has no scan twin
BAND_DONT_USE         := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ============================================================================
# Constraints
# ============================================================================

# The flow reads the functional SDC and releases scan_en, so that shift
# paths are repaired too
BAND_FLOW_SDC         := constraints/wsl_band_func.sdc
BAND_SDC_FILES        := constraints/wsl_band_common.sdc \
                         constraints/wsl_band_func.sdc \
                         constraints/wsl_band_shift.sdc
BAND_MODE_SDCS        := constraints/wsl_band_func.sdc \
                         constraints/wsl_band_shift.sdc
BAND_SLVT_SHARE_MAX   := 0.32
