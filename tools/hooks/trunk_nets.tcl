# Hold the clock trunk nets to their layers in the router's own terms
set_net_routing -layers $clock_layers $trunk_nets
