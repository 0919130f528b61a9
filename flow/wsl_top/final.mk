# ----------------------------------------------------------------------------
# final.mk: wsl_top fill, final database and views
# ----------------------------------------------------------------------------

# ============================================================================
# Fill and final views
# ============================================================================

top_fill_names            := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
TOP_FILL_CELLS            := $(foreach vt,$(TOP_VT_LIST),$(addsuffix _ASAP7_75t_$(vt),$(top_fill_names)))
TOP_KLAYOUT_TECH          := $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt
TOP_CELL_GDS              := $(foreach vt,$(TOP_VT_LIST),$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_BAND_GDS              ?= build/wsl_band/6_final.gds

# Views of the top for integration, written one corner a session
TOP_VIEWS_DIR              = $(TOP_BUILD_DIR)/views
