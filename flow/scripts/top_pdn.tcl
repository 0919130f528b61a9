# ----------------------------------------------------------------------------
# top_pdn.tcl: top power grid from M1 rails to the M9 bump mesh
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
# Top grid
# ============================================================================

# Rails on M1 and M2 and the stock M5 and M6 straps serve the cells of the
# spine and strips. M7 straps run over the whole die and land on the
# partitions' M6 pins. M8 and M9 form the mesh under the bumps, one VDD and
# VSS pair every 25 um, so every bump sits over a pair of its 16 um pad.
# The M9 straps are the supply pins.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.200 -pitch 25.000 -offset 21.800
# A second M8 pair midway between the mesh pairs. The first pair lies at
# y = 21.8 um, above the south strip, whose cells then drew their current
# up 20 um of M7 alone: 3.40% drop on VSS at the functional peak
# (ir-maps-1). M8 carries no signals.
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.200 -pitch 25.000 -offset $::env(PDN_M8_MID_OFFSET_UM)
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 3.200 -pitch 25.000 -offset 21.800

# Rail vias at a set pitch: at the minimum one, pdngen's arrays put 9.7
# million V1 cuts under the rails, the largest shape set the detailed
# router loaded (V1 9,874,359 shapes against M1's 1,798,522), while the
# rails carry the current of a few cells between two M2 to M5 vias
add_pdn_connect -grid top -layers {M1 M2} -cut_pitch [list $::env(PDN_RAIL_CUT_PITCH_UM) $::env(PDN_RAIL_CUT_PITCH_UM)]
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Wider cut pitches on V6 and V8, where pdngen's default arrays break the
# kit's via spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partition grid
# ============================================================================

# Each partition brings its grid up to M6 straps. The top's M7 straps cross
# them, and this grid adds only the vias.
define_pdn_grid -name partitions -macro -cells $::env(BAND_NAME) -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# ============================================================================
# Checks
# ============================================================================

# The platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
