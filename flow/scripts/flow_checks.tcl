source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

# The flow checks again on a saved stage, for a changed constraint file
open_stage $::env(CHECK_STAGE)
estimate_parasitics -placement
check_constrained
check_placement -verbose
check_macros
check_power_grid -net VDD
check_power_grid -net VSS
