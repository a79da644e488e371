# Holds the hand-built trunk and H-tree to M6 and M7, as the router's own
# layer range for single nets.
set_net_routing -layers $trunk_layers [get_nets $trunk_net_names]
