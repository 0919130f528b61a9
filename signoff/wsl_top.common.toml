# ----------------------------------------------------------------------------
# wsl_top.common.toml: macros, modes and scan of the top's configurations
# ----------------------------------------------------------------------------

# History banks inside each partition
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Hardened partition
[[macro]]
name = "wsl_band"
lef  = "build/wsl_band/views/wsl_band.lef"
gds  = "build/wsl_band/6_final.gds"
lib  = { slow = "build/wsl_band/views/wsl_band_ss.lib", typical = "build/wsl_band/views/wsl_band_tt.lib", fast = "build/wsl_band/views/wsl_band_ff.lib" }

# AXI4-Lite: word registers and fixed responses (Fergusonite-WSL interface
# specification, sections 1 and 5)
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "writes answer OKAY or SLVERR (bit 0 always 0) and reads always answer OKAY"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/wsl_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wsl_top_shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database; the RTL ties the chain ends low"
