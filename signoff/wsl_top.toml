# ----------------------------------------------------------------------------
# wsl_top.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------------

include  = ["signoff/wsl_top.limits.toml", "signoff/wsl_top.bumps.toml", "signoff/wsl_top.common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/wsl_top/1_synth.v"
odb   = "build/wsl_top/6_final.odb"
gds   = "build/wsl_top/6_final.gds"
