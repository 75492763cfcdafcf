# Cowrie-AED sign-off configuration of the base layout
include = ["signoff/cowrie_aed.limits.toml", "signoff/cowrie_aed.common.toml"]
design = "design.json"

[files]
synth = "build/synth/cowrie_aed.v"
def = "build/final/cowrie_aed.def"
gds = "build/final/cowrie_aed.gds"
