# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The deskew, table and trace SRAMs have a typical view only, so they are
# derated by 10% at every corner.
set typical_only [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SLEW AT THE LANES' PINS
# The lane's views hold scalar setup and hold arcs, made with a BUFx2
# driving each input, and their pins carry no slew limit, so nothing
# bounded the slew that the top brings to them: 122 lane inputs
# (cfg_wdata, cfg_addr, cfg_write, scan_in) read up to 1.47 ns at SS on
# top-signoff-5's parasitics, and flat timing read a cfg_wdata path
# 127 ps slower than the view did. The design-wide limit equals the
# kit's own default (320 ps), so it binds only pins without a limit of
# their own: the lanes' pins.
set_max_transition 320 [current_design]
