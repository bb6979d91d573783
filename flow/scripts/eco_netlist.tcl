source [file join [file dirname [info script]] common.tcl]

# A synthesized netlist as a database of its own, which the ECO stage
# opens beside the routed top to read cones by name.
read_verilog $::env(NETLIST)
link_design lta_top
write_db $::env(NETLIST_DB)
