# FLOORPLAN
set utilization 0.60
set aspect 1.0
set core_margin 1.08
set macro_keepout 2.16

# LAYERS
set pin_layers {M4 M5}
set supply_pin_layer M7
set max_routing_layer M7
