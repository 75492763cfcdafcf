# Cowrie-AED sign-off configuration of ECO 1, the vclk duty cycle, on the routed base layout
include = ["signoff/cowrie_aed.limits.toml", "signoff/cowrie_aed.common.toml"]
design = "design.json"

[files]
synth = "build/synth/cowrie_aed.v"
def = "build/eco1/final/cowrie_aed.def"
gds = "build/eco1/final/cowrie_aed.gds"

# The ECO only resizes clock tree cells of the routed base, so its logic, pins and outline
# stay as they were.
[frozen]
start = "build/final/cowrie_aed.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "ECO 1 resizes vclk tree cells of the routed base layout and reroutes their nets"

# Bounds from the change list (eco/eco1_vclk_duty/changes.txt): 31 resizes, only those
# cells may move, and each has one clock net in and one out.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
min = 31
max = 31

[[goal]]
figure = "cells_moved"
max = 31

[[goal]]
figure = "nets_rerouted"
max = 62
