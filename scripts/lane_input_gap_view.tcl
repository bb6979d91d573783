# VIEW PATH INTO ONE LANE INPUT
# The top's netlist with the lanes as their timing view, as the top's
# sign-off times it, and the setup path into one lane input pin.
set corner $::env(CORNER)
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram {fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $liberty_dir/$sram.lib
}
read_liberty $::env(LANE_VIEW)
read_verilog $::env(TOP_NETLIST)
link_design lta_top

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(TOP_SPEF)
report_checks -to [get_pins $::env(LANE_PIN)] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1
