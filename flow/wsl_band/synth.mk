# ----------------------------------------------------------------------------
# synth.mk: wsl_band synthesis settings
# ----------------------------------------------------------------------------

BAND_SYNTH_PERIOD_PS  := 1000
BAND_CLOCK_GATE_CELL  := ICGx1_ASAP7_75t_R
BAND_CLOCK_GATE_MIN   := 8
BAND_SEQ_LIB          := $(BAND_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
BAND_TIE_LOW_CELL     := TIELOx1_ASAP7_75t_L L
BAND_TIE_HIGH_CELL    := TIEHIx1_ASAP7_75t_L H
BAND_BUFFER_CELL      := BUFx2_ASAP7_75t_L A Y
