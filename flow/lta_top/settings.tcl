# FLOORPLAN
set utilization 0.52
set core_margin 1.08
set macro_keepout 2.16
set lane_channel 8.0
# Rows under the lanes for the lane inputs' port buffers: 34 buffers a
# lane fit in one row, and four leave the legalizer room.
set port_strip_rows 4

# PLACEMENT
# The north band carries every lane's word stream and the configuration
# bus, and its estimated congestion settles near 1.1. The placer's default
# target of 1.01 was never reached in twenty rounds of cell inflation.
set congestion_target 1.15

# Fanout limit for repair at placement (the core_clk reset reaches some
# 2,000 registers).
set max_fanout 24

# Depth of the sequencer's fence below its tables, in um.
set sequencer_fence_depth 16.0

# CLOCK TREE
set trunk_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
# Balance pads run ungated in idle. Into one pad or gate input a small
# buffer has about the delay of the root buffer for a sixth of the power.
set clock_pad_buffer BUFx2_ASAP7_75t_L
set macro_clock_pins {wclk rclk clk}
# Pins on each side of a macro clock pin: inputs, then outputs.
set macro_clock_sides {
  wclk {{wen_in waddr_in* wdata_in*} {}}
  rclk {{ren_in raddr_in*} {rdata_out*}}
  clk {{ce_in we_in addr_in* wd_in*} {rd_out*}}
}

# HOLD REPAIR
# The HB delay cells serve hold repair only. The lane was closed with them
# free at every repair.
set delay_cells_for_hold_only 1
# Margin in ps over the flow's estimate, for extraction at sign-off.
set hold_margin 10
# The ECO stage times the extracted wires, as sign-off does, but its
# own new nets only by their pins until they are routed, and its shift
# session routes every net again. After that route (top-eco-2), one pin
# held 10% under the slew limit read 3% over it, and three chain links
# held at +5 ps read -6 to 0 ps. Wider margins there would have cost
# thousands of hold buffers for three links (1,604 chain links lie under
# 15 ps): the fix session after the route repairs what is left.
set eco_hold_margin 5
set eco_shift_hold_margin 5
set eco_setup_margin 10
set eco_slew_margin 20
set eco_fix_hold_margin 5
# The fix session's route moved one pin held 10% under the slew limit to
# 7% over it (0.342 ns at place4561/Y, top-signoff-4), as the shift
# session's route had done at 10% (top-signoff-3): the fix session holds
# slews 20% under, as the functional session does.
set eco_fix_slew_margin 20
# The fix session's route on the guides moved setup at SS by up to
# 5 ps after the branches had been balanced once more before it
# (top-eco-trial-4, sign-off -5.3 ps on six endpoints), so the
# functional fix session repairs setup 15 ps over the limit.
set eco_fix_setup_margin 15

# ROUTING
set routing_adjustment 0.25

# FILL
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# POWER GRID
# The north strip of second M6 straps (flow/scripts/pdn_top_grid.tcl,
# NORTH STRIP) stays off. Over the top 40 um at 0.288 um it cut the drop
# at the deskew register files by a quarter on the placed top
# (top-ir-trial-7), but the top's detailed route with it did not converge:
# 27 to 142 shorts and spacing violations on M6 over the trace FIFO half
# u_formatter/u_ram_high (x = 359 to 368 um, y = 187 to 198 um), through
# 27 iterations (top-strip-1, runs/top_ir_bumps.rst).
set north_m6_depth 0

# LAYERS
set pin_layers {M4 M5}
set supply_pin_layer M7
set max_routing_layer M7
