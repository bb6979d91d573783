source [file join [file dirname [info script]] lta_top.func.sdc]

# SCAN INPUTS
# The flow times the shift paths into the scan flops' SI pins on the
# functional trees, which carry scan_clk in shift, so that they get hold
# repair. Sign-off's functional mode drops them.
if {[llength $scan_shift_pins] > 0} {
  unset_path_exceptions -to $scan_shift_pins
}
