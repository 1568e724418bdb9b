# the router's command for net routing (set_net_routing): the long nets of flow/lib/long_nets.tcl keep to a
# range of routing layers in its repairs, global routing and detailed routing, and nets behind new buffers
# take the range over. The database keeps the ranges; a DEF does not, so each stage writes them beside its
# layout for the sessions that time that layout from its DEF.

# the timing network's net of that exact name, brackets and all
proc net_by_name {name} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net] != 1} {
        error "net_layers.tcl: [llength $net] nets are named $name"
    }
    return $net
}

proc give_layer_range {names layers} {
    if {![llength $names]} {
        error "net_layers.tcl: no nets for the range $layers"
    }
    set_net_routing -layers $layers [lmap name $names {net_by_name $name}]
}

# every net that holds a range, as lines of net name and range
proc write_layer_ranges {path} {
    set report $path.report
    report_net_routing > $report
    set source [open $report]
    set lines [split [read $source] \n]
    close $source
    file delete $report
    set out [open $path w]
    set count 0
    set summary 0
    foreach line $lines {
        if {[string trim $line] eq "" || [regexp {^net\s+layers\s} $line]} continue
        if {[regexp {^(\d+) of (\d+) nets miss} $line -> missed total]} {
            set summary 1
            continue
        }
        if {![regexp {^(\S+)\s+(M\d+-M\d+|M\d+)\s} $line -> net layers]} {
            close $out
            error "net_layers.tcl: unread line of report_net_routing: $line"
        }
        puts $out "$net\t$layers"
        incr count
    }
    close $out
    if {!$summary || $count != $total} {
        error "net_layers.tcl: report_net_routing listed $count nets of [expr {$summary ? $total : {no count}}]"
    }
    puts "net_layers.tcl: $count nets with a layer range, $missed off it"
    return $count
}

# gives the nets of a file of write_layer_ranges their ranges again, on a layout read from its DEF
proc read_layer_ranges {path} {
    set source [open $path]
    set lines [split [read $source] \n]
    close $source
    set block [ord::get_db_block]
    set count 0
    foreach line $lines {
        if {$line eq ""} continue
        lassign [split $line \t] name layers
        if {[$block findNet $name] eq "NULL"} {
            error "net_layers.tcl: $path names net $name, which the layout lacks"
        }
        set_net_routing -layers $layers [net_by_name $name]
        incr count
    }
    puts "net_layers.tcl: $count nets given their layer range from $path"
    return $count
}
