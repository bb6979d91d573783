source [file join [file dirname [info script]] common.tcl]
open_stage 2_floorplan
source [file join [file dirname [info script]] pdn_top_grid.tcl]
save_stage 3_pdn
