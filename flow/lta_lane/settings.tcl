# FLOORPLAN
set utilization 0.54
set aspect 2.0
set core_margin 1.08
set macro_keepout 2.16

# LAYERS
set pin_layers {M4 M5}
set supply_pin_layer M6
set max_routing_layer M6
