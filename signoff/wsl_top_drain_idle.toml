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

# The ECO replaces one gate of the ingress and routes its nets again, and
# makes the timing edits of eco/drain_idle/timing.txt. The check leaves
# fill and decap out, so the fill taken out around new cells needs no
# entry, and cells resized in place count as no change. The entries: the
# replaced gate; the hold buffers taken out of credit inputs 0, 1, 6 and 7
# and the relay left driving nothing; the six credit capture registers and
# port 0's two granted_band registers, whose clock pins move to new
# buffers; those buffers (ten in the credit clock chains, one leaf
# buffer).
[frozen]
start  = "build/wsl_top/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_ingress/_1057_",
          "input_hold_1754558", "input_hold_854549", "input_hold_1854080",
          "shift_input_hold_354644", "shift_input_hold_154642", "input_hold_2054561",
          "clock_relay_454529",
          "u_crossbar/g_port[0].u_port/credit_return$_SDFF_PN0_",
          "u_crossbar/g_port[1].u_port/credit_return$_SDFF_PN0_",
          "u_crossbar/g_port[4].u_port/credit_return$_SDFF_PN0_",
          "u_crossbar/g_port[5].u_port/credit_return$_SDFF_PN0_",
          "u_crossbar/g_port[6].u_port/credit_return$_SDFF_PN0_",
          "u_crossbar/g_port[7].u_port/credit_return$_SDFF_PN0_",
          "u_crossbar/g_port[0].u_port/granted_band[1]$_SDFF_PP0_",
          "u_crossbar/g_port[0].u_port/granted_band[2]$_SDFF_PP0_",
          "eco_chain_1", "eco_chain_2", "eco_chain_3", "eco_chain_4", "eco_chain_6", "eco_chain_7",
          "eco_chain_8", "eco_chain_9", "eco_chain_10", "eco_chain_11",
          "eco_split_27"]
reason = "a functional ECO on the routed top (the ingress idle AND3 becomes an AND4 with syn_ready's QN, placed in the fill beside it) with timing edits: the credit capture registers' clocks from buffer chains of their own, input hold buffers rebalanced, slew buffers"

# The bench of the ECO with the ingress mend taken out: the drain race in
# the framing run must fail
[[fault]]
name   = "drain_idle_unmended"
build  = "patch -R -s -p1 -d build/eco/drain_idle/src < eco/drain_idle/rtl.patch"
fails  = "bench:run/test=framing"
