source [file join [file dirname [info script]] .. flow scripts common.tcl]

# One lane input, timed as the lane's view is written (no derates, no
# driver) or as sign-off and flat timing time it (5% derates, the BUFx2
# driver), and with a given slew at the pin.
set pin $::env(INPUT_PIN)
set ::clock_tree_built 1
set ::timing_view [expr {$::env(VIEW_BASIS) eq "1"}]
open_stage 6_final
read_spef $::env(SPEF)
if {[info exists ::env(INPUT_SLEW)]} {
  set_input_transition $::env(INPUT_SLEW) [get_ports $pin]
}
report_checks -from [get_ports $pin] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1
