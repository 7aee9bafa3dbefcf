# ----------------------------------------------------------------------------
# erbach_tbr.toml  Sign-off configuration of the flat A0 level
# ----------------------------------------------------------------------------

include = ["signoff/erbach_tbr.limits.toml", "signoff/erbach_tbr.power.toml",
           "signoff/erbach_tbr.common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/11_final.odb"
gds   = "build/flow/11_final.gds"
