# ----------------------------------------------------------------------------
# pdn.tcl: partition power grid from M1 to M6
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# Rails on M1 and M2, M5 straps upright, and M6 straps across as the
# partition's supply pins, where the top's M7 lands on them
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Bank grid
# ============================================================================

# The banks' supply pins are M4 bars across the whole macro. The core M5 and
# M6 straps run on over the banks, and this grid only drops vias from M5 to
# every bar they cross.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

write_db $::env(STAGE_OUTPUT)
