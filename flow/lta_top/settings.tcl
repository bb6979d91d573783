# FLOORPLAN
set utilization 0.52
set core_margin 1.08
set macro_keepout 2.16
set lane_channel 8.0

# PLACEMENT
# The north band carries every lane's word stream and the configuration
# bus, and its estimated congestion settles near 1.1. The placer's default
# target of 1.01 was never reached in twenty rounds of cell inflation.
set congestion_target 1.15

# Depth of the sequencer's fence below its tables, in um.
set sequencer_fence_depth 16.0

# LAYERS
set pin_layers {M4 M5}
set supply_pin_layer M7
set max_routing_layer M7
