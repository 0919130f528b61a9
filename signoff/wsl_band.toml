# ----------------------------------------------------------------------------
# wsl_band.toml: sign-off configuration of the band partition
# ----------------------------------------------------------------------------

include = "signoff/wsl_band.limits.toml"
design  = "designs/wsl_band.json"
patience = 2

[files]
synth = "build/wsl_band/1_synth.v"
odb   = "build/wsl_band/6_final.odb"
gds   = "build/wsl_band/6_final.gds"

# History banks
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Spare configuration bits
[[allow]]
what   = "unread_input"
names  = ["cfg_data[6]", "cfg_data[7]", "cfg_data[14]", "cfg_data[15]", "cfg_data[22]", "cfg_data[23]", "cfg_data[30]", "cfg_data[31]"]
reason = "the configuration words carry 6-bit fields on byte lanes, so the top two bits of each byte are reserved and unread"

# Port budgets from the top's floorplan: every link is registered at both
# ends, so each side owns half the period of its clock
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/wsl_band_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wsl_band_shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database; the RTL ties scan_out low"

# Each bank's clock is gated by its chip enable, so it draws 2.5 mW times its
# access rate: one access in four cycles at most in the workload
[power]
macro_mw.fakeram_256x128 = 0.63
