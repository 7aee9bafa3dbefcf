# ----------------------------------------------------------------------------
# erbach_tbr_b0.toml  Sign-off configuration of the B0 stepping
# ----------------------------------------------------------------------------

include = ["signoff/erbach_tbr_b0.limits.toml", "signoff/erbach_tbr.power.toml",
           "signoff/erbach_tbr.common.toml"]
design  = "design_b0.json"
patience = 4

# A0's final stage and the B0 stage, each in its own build folder
[vars]
a0 = "build/flow"
b0 = "build/flow_b0"

# The netlist that equivalence compares with is A0's synthesis with the
# registers that B0 changes given their cones from the synthesis of the B0
# RTL (flow/b0_synth_merge.py), so that unchanged logic keeps A0's structure.
[files]
synth = "$b0/1_synth.v"
odb   = "$b0/12_b0.odb"
gds   = "$b0/12_b0.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

[frozen]
start  = "$a0/11_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "B0 rewires spare cells placed in A0 and changes no layer below Metal1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
