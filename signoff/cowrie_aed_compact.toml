# Cowrie-AED sign-off configuration of the compact derivative, laid out from synthesis
include = ["signoff/cowrie_aed_compact.limits.toml", "signoff/cowrie_aed.common.toml"]

# The derivative's function is the block's: the frozen RTL and bench with ECO 2's and release
# 2.2's patches applied (make src).
design = "build/src/design.json"

[files]
synth = "build/compact/synth/cowrie_aed.v"
def = "build/compact/final/cowrie_aed.def"
gds = "build/compact/final/cowrie_aed.gds"

# The behaviour of CTRL.RATE before ECO 2 put back into the RTL copy: hresetn sets RATE to 1 again.
# The bench's runs of the rate after hresetn must fail on it.
[[fault]]
patch = "tests/faults/released_rate.patch"
fails = "bench"
