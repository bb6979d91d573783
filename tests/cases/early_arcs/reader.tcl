# One variant of the cell ckq (LIB) in the reader; setup and hold through
# u_blk/q, at the flop u_ff and at the output port po.
set here [file dirname [file normalize [info script]]]
set asap7 $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# OpenROAD links against LEF masters.
if {[info commands ::ord::get_db] ne ""} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $here/ckq.lef
}
read_liberty $asap7/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $asap7/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
# With LIB_MIN, LIB serves max analysis and LIB_MIN min analysis.
if {[info exists ::env(LIB_MIN)]} {
  read_liberty -max $::env(LIB)
  read_liberty -min $::env(LIB_MIN)
} else {
  read_liberty $::env(LIB)
}
read_verilog $here/reader.v
link_design reader
read_sdc $here/reader.sdc

if {[info exists ::env(COND_DEFAULT_ARCS)]} {
  set sta_cond_default_arcs_enabled $::env(COND_DEFAULT_ARCS)
}

puts "VARIANT [file tail $::env(LIB)][expr {[info exists ::env(LIB_MIN)] ? " -max, [file tail $::env(LIB_MIN)] -min" : ""}]"
report_lib_cell [lindex [get_lib_cells */ckq] 0]
report_edges -from u_blk/clk -to u_blk/q
# Each report in full, then one line with the delay and slew of u_blk's
# arc that the path took.
foreach path_delay {max min} {
  foreach endpoint {u_ff/D po} {
    sta::redirect_string_begin
    report_checks -path_delay $path_delay -through u_blk/q -to $endpoint -fields slew -digits 2
    set report [sta::redirect_string_end]
    puts -nonewline $report
    set used none
    if {[regexp -line {^\s*([0-9.]+)\s+([0-9.]+)\s+[0-9.]+ ([v^]) u_blk/q \(ckq\)} $report -> slew delay edge]} {
      set used "$delay $edge, slew $slew"
    }
    puts "USED $path_delay [expr {$path_delay eq "max" ? "setup" : "hold"}] $endpoint: $used"
  }
}
