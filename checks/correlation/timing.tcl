proc input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc optional {name} {
    if {[info exists ::env($name)]} {
        return [string trim $::env($name)]
    }
    return ""
}

proc readable {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

proc ps {seconds} {
    format %.6f [expr {$seconds * 1e12}]
}

# late delay of each transition of a wire edge; the scene's values come as min and max
proc wire_delays {edge} {
    set delays {}
    foreach arc [$edge timing_arcs] {
        set values [$edge arc_delays $arc]
        if {[llength $values] != 2} {
            error "[get_full_name [$edge from_pin]] -> [get_full_name [$edge to_pin]]: [llength $values] delay values"
        }
        lappend delays [ps [lindex $values 1]]
    }
    if {[llength $delays] != 2} {
        error "[get_full_name [$edge from_pin]] -> [get_full_name [$edge to_pin]]: [llength $delays] transitions"
    }
    return $delays
}

proc write_arcs {path} {
    set out [open $path w]
    puts $out "net\tdriver\tload\tclock\tconstant\tmacro\tdrive_kohm\twire_ff\trise_ps\tfall_ps"
    set scene [lindex [sta::scenes] 0]
    set count 0
    foreach net [get_nets *] {
        if {[$net is_power] || [$net is_ground]} continue
        set wire [format %.6f [expr {[$net wire_capacitance $scene max] * 1e15}]]
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            set driver [$pins next]
            if {![$driver is_driver]} continue
            set port [$driver liberty_port]
            set macro 0
            if {$port eq "NULL"} {
                set drive port
            } else {
                set drive [format %.6f [get_property $port drive_resistance]]
                set macro [[[sta::sta_to_db_inst [$driver instance]] getMaster] isBlock]
            }
            set clock [sta::is_clock $driver]
            # a net that the mode's case analysis holds at 0 or 1 is never timed
            set constant [expr {[sta::pin_sim_logic_value $driver] in {0 1}}]
            foreach vertex [$driver vertices] {
                if {$vertex eq "NULL"} continue
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    set edge [$edges next]
                    if {[$edge role] ne "wire"} continue
                    lassign [wire_delays $edge] rise fall
                    set load [get_full_name [$edge to_pin]]
                    puts $out [join [list [get_full_name $net] [get_full_name $driver] $load \
                        $clock $constant $macro $drive $wire $rise $fall] \t]
                    incr count
                }
                $edges finish
            }
        }
        $pins finish
    }
    close $out
    puts "arcs: $count"
}

proc write_slacks {path} {
    set out [open $path w]
    puts $out "endpoint\tslack_ps"
    set count 0
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {abs($slack) > 1e20} continue
        puts $out "[get_full_name $pin]\t[format %.4f $slack]"
        incr count
    }
    close $out
    puts "constrained endpoints: $count"
    puts "worst setup slack: [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}

# a driver that the SPEF leaves out may only be one whose net has no load
proc unannotated_loads {} {
    tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        error "report_parasitic_annotation: no driver count"
    }
    set loaded 0
    set checked 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set object ""
        foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
            if {$object eq ""} {
                set object [get_pins -quiet $pattern]
            }
            if {$object eq ""} {
                set object [get_ports -quiet $pattern]
            }
        }
        if {[llength $object] != 1} {
            error "unannotated driver $name is not found"
        }
        incr checked
        set net [get_nets -quiet -of_objects $object]
        if {$net eq "" || $net eq "NULL"} continue
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                incr loaded
                puts "unannotated driver with loads: $name"
                break
            }
        }
        $pins finish
    }
    if {$checked != $count} {
        error "report_parasitic_annotation lists $checked of $count unannotated drivers"
    }
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
        error "the SPEF annotates some drivers in part"
    }
    if {$loaded} {
        error "the SPEF leaves $loaded drivers with loads unannotated"
    }
    puts "unannotated drivers without loads: $count"
}

proc analyse {} {
    foreach lef [input FLOW_LEF] {
        read_lef [readable $lef]
    }
    # the kit's Liberty has timing groups on output ports, which OpenSTA passes over with a warning each
    suppress_message STA 1212
    foreach liberty [input FLOW_LIBERTY] {
        read_liberty [readable $liberty]
    }
    read_def [readable [input TIMING_DEF]]
    set ::clock_tree_built 1
    read_sdc [readable [input TIMING_SDC]]

    set spef [optional TIMING_SPEF]
    if {$spef ne ""} {
        tee -variable spef_log [list read_spef [readable $spef]]
        set messages [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $spef_log]
        if {[llength $messages]} {
            error "read_spef: [lindex $messages 0] ([expr {[llength $messages] / 2}] messages)"
        }
        unannotated_loads
    } else {
        source [readable [input TIMING_LAYER_RC]]
        source [readable [input TIMING_WIRE_ESTIMATE]]
        # the layer ranges that the flow gave the long nets, which the layout's DEF does not hold
        set ranges [optional TIMING_LAYER_RANGES]
        if {$ranges ne ""} {
            source [readable [input TIMING_NET_LAYERS]]
            set count [read_layer_ranges [readable $ranges]]
            puts "layer ranges: $count nets"
        }
        estimate_parasitics -placement
    }

    set arcs [optional TIMING_ARCS]
    if {$arcs ne ""} {
        write_arcs $arcs
    }
    set slacks [optional TIMING_SLACKS]
    if {$slacks ne ""} {
        write_slacks $slacks
    }
    if {$arcs eq "" && $slacks eq ""} {
        error "neither TIMING_ARCS nor TIMING_SLACKS is set"
    }
}

if {[catch analyse message]} {
    puts "FAIL timing: $message"
    exit 2
}
