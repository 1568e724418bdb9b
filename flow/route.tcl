set both_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

read_db [need_file $results/cts.odb]
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

# the hold repair inside timing repair may insert only the hold-buffer list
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

# global route
global_route -congestion_report_file $results/route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
detailed_placement
global_route

# detailed route
# a via onto a memory pin keeps its M4 enclosure inside the pin, since the pins are only 24 nm long and
# an enclosure that reaches past them meets the memory's supply stripes and obstruction
detailed_route -output_drc $results/route.drc.rpt -droute_end_iter $ROUTE_ITERATIONS -via_in_pin_top_layer M4
save_stage routed

# fillers last, since detailed placement no longer runs
set fillers {}
set physical [open $tech/cells_physical.txt]
foreach line [split [read $physical] \n] {
    if {[regexp {^FILLER\S*$} $line]} {
        lappend fillers $line
    }
}
close $physical
filler_placement $fillers
check_placement
global_connect

save_stage 6_final 1

# timing on extracted parasitics, which also drops the router's patches: the layout is saved first
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
report_stage 6_final 0
