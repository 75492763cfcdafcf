# Router commands of the layout steps

# Keep nets on a range of routing layers
# The routers and repairs keep to it, apart from the ways into pins.
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Make wire estimates foretell extraction with these rules
proc estimate_like_extraction {rules} {
  set_extraction_rules_file $rules
}
