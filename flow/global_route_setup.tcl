# Room left on the lower layers for pin access. These are set only here,
# because the routability-driven placer also reads them and would inflate
# every cell by as much.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

source $::env(PROJECT_ROOT)/flow/placement_padding.tcl
