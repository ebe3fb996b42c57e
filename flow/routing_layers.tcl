# Signals on met1 to met4, clocks on met3 and met4
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4
