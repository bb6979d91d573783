# The mini lane's view as the flow writes it (late only), then the same
# view with early arcs added in the same session. OUT is a folder.
set here [file dirname [file normalize [info script]]]
set asap7 $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# OpenROAD links against LEF masters.
if {[info commands ::ord::get_db] ne ""} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
read_liberty $asap7/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $asap7/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $asap7/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_verilog $here/mini_lane.v
link_design mini_lane
read_sdc $here/mini_lane.sdc
set_propagated_clock [all_clocks]

set out $::env(OUT)
write_timing_model -library_name mini_lane_late -cell_name mini_lane $out/mini_lane_late.lib
source [file join $here .. .. .. flow scripts early_arcs.tcl]
file copy -force $out/mini_lane_late.lib $out/mini_lane_early.lib
add_early_arcs $out/mini_lane_early.lib

# A view whose late table the session cannot reproduce (one figure of o0
# made 3 ps later) must be refused and left as it was.
set file [open $out/mini_lane_late.lib]
set text [read $file]
close $file
set at [string first {pin("o0")} $text]
regexp -start $at -indices {values\("([0-9.]+)} $text -> first
set late [string range $text {*}$first]
set edited [string replace $text {*}$first [format %.5f [expr {$late + 3}]]]
set file [open $out/mini_lane_edited.lib w]
puts -nonewline $file $edited
close $file
if {[catch {add_early_arcs $out/mini_lane_edited.lib} message]} {
  set file [open $out/mini_lane_edited.lib]
  set after [read $file]
  close $file
  puts "EDITED VIEW REFUSED ([expr {$after eq $edited ? "left as it was" : "changed"}]): $message"
} else {
  puts "EDITED VIEW ACCEPTED"
}
