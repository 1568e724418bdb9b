# parasitics of the good layout as placement estimates, written as SPEF
foreach lef [string trim $::env(FLOW_LEF)] {
    read_lef $lef
}
suppress_message STA 1212
foreach liberty [string trim $::env(FLOW_LIBERTY)] {
    read_liberty $liberty
}
read_def $::env(CASE_INPUT)
read_sdc $::env(CASE_SDC)
# estimate_parasitics passes over the nets of ideal clocks, which would leave the tree out of the SPEF
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_TECH) layer_rc.tcl]
estimate_parasitics -placement -spef_file $::env(CASE_OUTPUT)
