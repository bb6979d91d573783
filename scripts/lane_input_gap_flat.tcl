# FLAT PATH INTO ONE LANE INPUT
# Flat timing's session, then the worst setup path through a lane's input
# pin, with slews, for comparison with the lane's view.
source [file join [file dirname [info script]] flat_timing.tcl]
report_checks -through [get_pins $::env(LANE_PIN)] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1
