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

# ----------------------------------------------------------------------------
# Bank words from TS 25.212 vectors
# ----------------------------------------------------------------------------

# Expected bank words come from TS 25.212 through tests/parity_order.py,
# not from the reference model. The second run is the case of
# tests/queue_full.py: word requests that meet full bank queues while the
# next word closes.
[[extra_bench]]
top      = "parity_order_tb"
files    = ["tests/parity_order_tb.sv"]
plusargs = ["", "+case=tests/cases/queue_full +even_beats +pace=writes"]
