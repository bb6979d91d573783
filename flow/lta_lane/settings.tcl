# FLOORPLAN
set utilization 0.54
set aspect 2.0
set core_margin 1.08
set macro_keepout 2.16

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set macro_clock_pins {wclk rclk}

# HOLD REPAIR
# Margin in ps over the flow's estimate, for extraction at sign-off and
# for flat timing at the top.
set hold_margin 10

# ROUTING
set routing_adjustment 0.25

# FILL
# The legalizer wants fillers of each Vt that the rows hold.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# LAYERS
set pin_layers {M4 M5}
set supply_pin_layer M6
set max_routing_layer M6
