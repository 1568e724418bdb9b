set both_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

read_db [need_file $results/cts.odb]
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set_dont_use $HOLD_BUFFERS

# global route
global_route -congestion_report_file $results/route.congestion.rpt
estimate_parasitics -global_routing

# repairs with the scan enable free, as in the clock tree stage
unset_case_analysis [get_ports $SCAN_ENABLE]
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN

# setup and hold repair may insert only the hold-buffer list
set hold_cells {}
set hold_list [open $tech/cells_hold.txt]
foreach line [split [read $hold_list] \n] {
    if {[regexp {^[A-Za-z]\S+$} $line]} {
        lappend hold_cells $line
    }
}
close $hold_list
set_dont_use [get_lib_cells {*/BUF* */INV* */HB*}]
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
set_case_analysis 0 [get_ports $SCAN_ENABLE]
source [need_file [setting FLOW_SETUP_REPAIR]]
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN {*}$SETUP_REPAIR_OPTIONS
unset_case_analysis [get_ports $SCAN_ENABLE]
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

# a hold buffer on a long wire can break the slew limit: the kit's lists come back for a last
# electrical repair
unset_dont_use [get_lib_cells {*/BUF* */INV* */HB*}]
source [need_file $tech/dont_use.tcl]
set_dont_use $HOLD_BUFFERS
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
detailed_placement
global_route
read_sdc [need_file [setting FLOW_SDC]]

# detailed route
detailed_route -output_drc $results/route.drc.rpt -droute_end_iter $ROUTE_ITERATIONS
save_stage routed 1

# extracted timing of the routed block, which the ECO stage reads; extraction also drops the router's
# patches, so the layout is saved first
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/routed.spef
read_spef -corner slow $results/routed.spef
read_spef -corner fast $results/routed.spef
report_stage routed 0
