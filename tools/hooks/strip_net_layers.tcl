# Routing layers of the strip's own nets (laypnr's own command); repair buffers on them take the same layers.
set_net_routing -layers $strip_net_layers [get_nets $strip_nets]
