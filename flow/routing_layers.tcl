# Signals on met1 to met4, clocks from met3, and room left on the lower layers for pin access
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
