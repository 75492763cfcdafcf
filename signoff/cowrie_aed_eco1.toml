# Cowrie-AED sign-off configuration of ECO 1, the vclk duty cycle, on the routed base layout
include = ["signoff/cowrie_aed.limits.toml", "signoff/cowrie_aed.common.toml"]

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

# Bounds from the change list (eco/eco1_vclk_duty/changes.txt)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 80
