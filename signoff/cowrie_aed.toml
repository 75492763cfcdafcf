# Cowrie-AED sign-off configuration of the block
include = ["signoff/cowrie_aed.limits.toml", "signoff/cowrie_aed.common.toml"]

# The RTL and bench that ship are the frozen ones with ECO 2's and release 2.2's patches
# applied (make src).
design = "build/src/design.json"

[files]
synth = "build/synth/cowrie_aed.v"
def = "build/final/cowrie_aed.def"
gds = "build/final/cowrie_aed.gds"

# The behaviour of CTRL.RATE before ECO 2 put back into the RTL copy that ships: hresetn sets
# RATE to 1 again. The bench's runs of the rate after hresetn must fail on it.
[[fault]]
patch = "tests/faults/released_rate.patch"
fails = "bench"
