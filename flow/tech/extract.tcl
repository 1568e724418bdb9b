set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_def $::env(TECH_RC_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TECH_RC_SPEF)

# read the candidate values back only after extraction, because the via values land in the database
if {[info exists ::env(TECH_RC_CANDIDATE)]} {
  source $::env(TECH_RC_CANDIDATE)
  set scene [lindex [sta::scenes] 0]
  set report [open $::env(TECH_RC_READBACK) w]
  foreach layer [[ord::get_db_tech] getLayers] {
    set type [$layer getType]
    if {$type ne "ROUTING" && $type ne "CUT"} { continue }
    puts $report "layer [$layer getName] [est::layer_resistance $layer $scene] [est::layer_capacitance $layer $scene]"
  }
  puts $report "wire signal [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]"
  puts $report "wire clock [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]"
  close $report
}
