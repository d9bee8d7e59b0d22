# Pinite-TEQ global routing settings

source $::env(FLOW_SCRIPTS_DIR)/conb_padding.tcl

# Reserve more of met1 and met2, where the cell pins and rails sit, and less of the upper layers
# than the stock 0.2. The base run's detailed routing was left with 52,242 of its 55,397 markers
# on met1 after two passes while met4 and met5 carried 8% of the wire. The adjustments are set
# here and not at the floorplan, because the placer reads them too and would inflate the cells.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.1
set_routing_layers -signal met1-met5 -clock met3-met5
