# ----------------------------------------------------------------------------
# synth.mk: wsl_top synthesis settings
# ----------------------------------------------------------------------------

TOP_SLOW_LIBS         := $(TOP_KIT_SLOW_LIBS)
TOP_SEQ_LIB           := $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TOP_SYNTH_PERIOD_PS   := 1000
TOP_CLOCK_GATE_CELL   := ICGx1_ASAP7_75t_R
TOP_CLOCK_GATE_MIN    := 8
TOP_TIE_LOW_CELL      := TIELOx1_ASAP7_75t_L L
TOP_TIE_HIGH_CELL     := TIEHIx1_ASAP7_75t_L H
TOP_BUFFER_CELL       := BUFx2_ASAP7_75t_L A Y
TOP_ABC_DRIVER        := BUFx2_ASAP7_75t_L
TOP_ABC_LOAD_FF       := 3.898
