# ----------------------------------------------------------------------------
# wsl_top_drain_idle.toml: sign-off of the drain idle ECO on the top
# ----------------------------------------------------------------------------

include  = ["signoff/wsl_top.limits.toml", "signoff/wsl_top.bumps.toml", "signoff/wsl_top.common.toml"]
name     = "wsl_top-drain_idle"
design   = "build/eco/drain_idle/src/design.json"
patience = 4

[files]
synth = "build/eco/drain_idle/1_synth.v"
odb   = "build/eco/drain_idle/6_final.odb"
gds   = "build/eco/drain_idle/6_final.gds"

# The ECO replaces one gate of the ingress and routes its nets again. The
# check leaves fill and decap out, so the fill taken out around the gate
# needs no entry.
[frozen]
start  = "build/wsl_top/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_ingress/_1057_"]
reason = "a functional ECO on the routed top: the ingress idle AND3 becomes an AND4 with syn_ready's QN, placed in the fill beside it"

# The bench of the ECO with the ingress mend taken out: the drain race in
# the framing run must fail
[[fault]]
name   = "drain_idle_unmended"
build  = "patch -R -s -p1 -d build/eco/drain_idle/src < eco/drain_idle/rtl.patch"
fails  = "bench:run/test=framing"
