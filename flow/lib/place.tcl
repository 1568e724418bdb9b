source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

read_db [need_file $results/floorplan.odb]
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

# the hold buffers are kept for hold repair behind the clock tree: here they would only slow data paths
set_dont_use $HOLD_BUFFERS

# a buffer at every port that switches; buffer_ports passes over the scan enable, which is under case analysis
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER
insert_buffer -buffer_cell $PORT_BUFFER -net $SCAN_ENABLE -buffer_name ${SCAN_ENABLE}_port_buffer -net_name ${SCAN_ENABLE}_buffered

global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED
source [need_file [file join $block_dir stitch.tcl]]

# spare cells after the chains are stitched, so that no spare flop joins a chain (Layout, Spare cells)
source [file join [file dirname [info script]] spares.tcl]
place_spares [read_spare_plan [file join $block_dir spares.json]]

# the nets that can be resistance-dominated keep to a range of layers from here to detailed routing, and
# the buffers of the repairs hand it on (Correlation of estimates with extraction, Layer ranges)
source [file join [file dirname [info script]] long_nets.tcl]
lassign [most_resistive_layer $tech/layer_rc.tcl $SIGNAL_LAYERS] layer resistance
set long_nets [long_nets $resistance]
set listing [open $results/long_nets.tsv w]
puts $listing "net\tdriver\tdrive_kohm\tdistance_um"
foreach net $long_nets {
    puts $listing [join $net \t]
}
close $listing
puts "place.tcl: [llength $long_nets] long nets (driver to farthest load times $layer's [format %.1f [expr {$resistance * 1000}]]\
    ohm/um at least the drive resistance) keep to $LONG_NET_LAYERS"
give_layer_range [lmap net $long_nets {lindex $net 0}] $LONG_NET_LAYERS
estimate_parasitics -placement

# the scan enable is under case analysis, so its tree is built only when asked
repair_design -case_ports
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage placed $SETUP_SLACK_MARGIN
save_stage placed 1
