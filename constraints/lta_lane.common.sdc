# The lane's timing views for the top are written without derates and
# port drivers, because the top adds both to the block's arcs and
# write_timing_model would add the driver's delay to every arc.
set block_view [expr {[info exists ::timing_view] && $::timing_view}]

# ON-CHIP VARIATION
if {!$block_view} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05

  # The elastic-buffer register file has a typical view only, so it is
  # derated by 10% at every corner.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
}

# PORT DRIVERS AND LOADS
if {!$block_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
