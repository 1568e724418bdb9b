proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "setup.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

proc need_file {path} {
    if {![file readable $path]} {
        error "setup.tcl: cannot read $path"
    }
    return $path
}

proc um {value} {
    expr {round($value * $::dbu)}
}

# the block's own settings
set block_dir [setting FLOW_BLOCK_DIR]
source [need_file [file join $block_dir settings.tcl]]

# layer ranges of nets, which the database keeps and each stage writes out beside its layout
source [need_file [setting FLOW_NET_LAYERS]]

set platform [setting FLOW_PLATFORM]
set tech [setting FLOW_TECH]
set results [setting FLOW_RESULTS]
set_thread_count [setting FLOW_THREADS]

# views: standard cells first, since the first Liberty sets the units
foreach lef [setting FLOW_LEF] {
    read_lef [need_file $lef]
}
# from the clock tree on, the fast corner is loaded beside the slow one for hold repair
if {[info exists ::both_corners] && $::both_corners} {
    define_corners slow fast
    foreach liberty [setting FLOW_LIBERTY] {
        read_liberty -corner slow [need_file $liberty]
    }
    foreach liberty [setting FLOW_LIBERTY_FAST] {
        read_liberty -corner fast [need_file $liberty]
    }
} else {
    foreach liberty [setting FLOW_LIBERTY] {
        read_liberty [need_file $liberty]
    }
}

# after the design is linked or read, since set_dont_use needs one
proc read_constraints {} {
    source [need_file $::tech/dont_use.tcl]
    read_sdc [need_file [setting FLOW_SDC]]
    source [need_file $::tech/layer_rc.tcl]
    # the wire values before global routing, derived from a routed layout, in place of the layer averages
    source [need_file [setting FLOW_WIRE_ESTIMATE]]
    # the kit leaves M8 and M9 without resistance, which stops the grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {name {netlist 0}} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    write_layer_ranges $::results/$name.ranges
    if {$netlist} {
        write_verilog $::results/$name.v
    }
}
