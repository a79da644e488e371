# Holds the ECO's new and changed nets to its layers, as the router's own
# layer range for single nets.
set_net_routing -layers $eco_signal_layers [get_nets $eco_net_names]
