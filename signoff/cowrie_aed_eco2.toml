# Cowrie-AED sign-off configuration of ECO 2, CTRL.RATE across hresetn alone, on ECO 1's routed layout
include = ["signoff/cowrie_aed.limits.toml", "signoff/cowrie_aed.common.toml"]

# The RTL and bench that ship are the frozen ones with ECO 2's patches applied
# (eco/eco2_ctrl_rate, make eco2-src).
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/cowrie_aed.v"
def = "build/eco2/final/cowrie_aed.def"
gds = "build/eco2/final/cowrie_aed.gds"

# Every cell of ECO 1's layout keeps its place but the 16 that the change list removes: five
# flops that change type (CTRL.RATE and the two synchronizers of the rate, which lose their
# reset) and eleven gates left without a load. The clock trees keep their cells and sinks but
# those five flops, which the tree loses, and the seven flops that it gains: their
# replacements, on the same leaves, and the two new hclk flops, each on an hclk leaf of 12 to
# 13 flops.
[frozen]
start = "build/eco1/final/cowrie_aed.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ahb_registers.ctrl_rate$_DFFE_PP1P_",
  "u_ahb_registers.u_rate_sync.q$_DFF_PP1_",
  "u_ahb_registers.u_rate_sync.stage1$_DFF_PP1_",
  "u_clock_reset.u_rate_sync.q$_DFF_PN1_",
  "u_clock_reset.u_rate_sync.stage1$_DFF_PN1_",
  "_20057_",
  "_20164_",
  "_20165_",
  "_20166_",
  "_20167_",
  "_20168_",
  "_20170_",
  "_20171_",
  "_39202_",
  "hold2727",
  "load_slew772",
  "u_ahb_registers.ctrl_rate$_DFFE_PP_",
  "u_ahb_registers.host_active$_DFF_PP0_",
  "u_ahb_registers.rate_written$_DFFE_PP0P_",
  "u_ahb_registers.u_rate_sync.q$_DFF_P_",
  "u_ahb_registers.u_rate_sync.stage1$_DFF_P_",
  "u_clock_reset.u_rate_sync.q$_DFF_P_",
  "u_clock_reset.u_rate_sync.stage1$_DFF_P_",
]
reason = "ECO 2 replaces the fan-in cones of the changed registers and of the CONFIG read bit on ECO 1's routed layout (eco/eco2_ctrl_rate/changes.txt): the cells that it removes leave their places, and the flops that it removes and adds leave and join the clock trees"

# Bounds from the change list: 16 cells removed, 21 added (7 flops and 14 gates), none resized
# or moved, since every unchanged cell is locked. The change list names or touches 83 nets
# (nets made and removed included); the router also moves wires of neighbouring nets to clear
# spacing (15 in the ECO's run), so the bound allows one neighbour for each of those nets.
# Routing added no antenna diode.
[[goal]]
figure = "cells_added"
min = 21
max = 21

[[goal]]
figure = "cells_removed"
min = 16
max = 16

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 166

# The released behaviour put back into the RTL copy that ships: hresetn sets RATE to 1 again.
# The bench's runs of the rate after hresetn must fail on it.
[[fault]]
patch = "tests/faults/eco2_released_rate.patch"
fails = "bench"
