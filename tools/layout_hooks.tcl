# routing options of the layout tool that OpenROAD lacks

# clock nets above the leaf level keep to M5 to M7, and repair buffers on them inherit it
proc keep_clock_layers {nets} {
  set_net_routing -layers M5-M7 [get_nets $nets]
}

# the detailed router takes these nets first and lets them give way last
proc first_nets_option {nets} {
  list -first_nets $nets
}

# nets of a metal-only change keep to the layers whose masks it may change
proc keep_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
