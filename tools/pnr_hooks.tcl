# The tree builder spends skew on timing unless a limit bounds it, which
# moves the port registers away from the mean clock arrival.
proc hook_clock_tree_options {} {
  return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
}

# Holds nets to a range of routing layers in both routers.
proc hook_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
