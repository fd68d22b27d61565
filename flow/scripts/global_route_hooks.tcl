# Layer adjustments for global routing only
# Set here rather than in the platform's routing script, which the placer reads too and which
# would make it inflate cells on this flat block.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.10
source $::env(NFE_FLOW_DIR)/scripts/cell_padding.tcl
