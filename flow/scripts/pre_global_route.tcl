# Pinite-TEQ global routing settings

source $::env(FLOW_SCRIPTS_DIR)/conb_padding.tcl

# Reserve less of the upper layers than the stock 0.2. Set here and not at the floorplan,
# because the placer reads the adjustments too and would inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.1
set_routing_layers -signal met1-met5 -clock met3-met5
