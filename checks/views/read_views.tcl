proc input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc readable {path} {
    if {![file readable $path] || ![file isfile $path]} {
        error "cannot read $path"
    }
    return $path
}

# the kit's Liberty has timing groups on output ports, which OpenSTA passes over with a warning each
suppress_message STA 1212
foreach lef [input FLOW_LEF] {
    read_lef [readable $lef]
}
set top [input VIEWS_TOP]
set part [input VIEWS_READ]

switch $part {
    lef {
        puts "views-read: begin"
        read_lef [readable [input VIEWS_FILE]]
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} {
            error "no macro $top in [input VIEWS_FILE]"
        }
        set obstructions [llength [$master getObstructions]]
        puts "views-read: macro $top pins [llength [$master getMTerms]] obstructions $obstructions"
    }
    liberty {
        puts "views-read: begin"
        foreach file [input VIEWS_FILE] {
            read_liberty [readable $file]
        }
        foreach library [get_libs *] {
            set name [get_name $library]
            set cells [get_lib_cells -quiet $name/$top]
            if {[llength $cells]} {
                puts "views-read: library $name pins [llength [get_lib_pins -quiet $name/$top/*]]"
            }
        }
    }
    spef -
    sdc {
        foreach liberty [input FLOW_LIBERTY] {
            read_liberty [readable $liberty]
        }
        read_verilog [readable [input VIEWS_NETLIST]]
        link_design $top
        puts "views-read: begin"
        set file [readable [input VIEWS_FILE]]
        if {$part eq "sdc"} {
            read_sdc $file
            puts "views-read: clocks [llength [all_clocks]]"
        } else {
            read_spef $file
            sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
            set drivers ""
            set loaded 0
            foreach line [split $text \n] {
                if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
                    set drivers $count
                } elseif {[regexp {^ (\S+)$} $line -> name]} {
                    set pin [get_pins -quiet $name]
                    if {[llength $pin]} {
                        set net [get_nets -quiet -of_objects $pin]
                    } elseif {[llength [get_ports -quiet $name]]} {
                        set net [get_nets -quiet $name]
                    } else {
                        puts "views-read: unannotated driver $name not found"
                        continue
                    }
                    # an open output, as on a spare cell, has no net and no load
                    set loads 0
                    if {[llength $net] && $net ne "NULL"} {
                        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
                    }
                    if {$loads} {
                        incr loaded
                        puts "views-read: unannotated net [get_full_name $net], loads $loads"
                    }
                }
            }
            if {$drivers eq ""} {
                error "report_parasitic_annotation gave no count of unannotated drivers"
            }
            puts "views-read: unannotated drivers $drivers, of them with loads $loaded"
        }
    }
    flat -
    model {
        foreach liberty [input FLOW_LIBERTY] {
            read_liberty [readable $liberty]
        }
        if {$part eq "flat"} {
            read_verilog [readable [input VIEWS_NETLIST]]
            link_design $top
            puts "views-read: begin"
            read_spef [readable [input VIEWS_SPEF]]
        } else {
            read_lef [readable [input VIEWS_LEF]]
            read_verilog [readable [input VIEWS_WRAPPER]]
            puts "views-read: begin"
            read_liberty [readable [input VIEWS_FILE]]
            link_design ${top}_wrapper
        }

        # clocks propagated, as when the model was written
        set ::clock_tree_built 1
        read_sdc [readable [input VIEWS_SDC]]
        foreach clock [all_clocks] {
            puts "views-read: clock [get_name $clock] [get_full_name [get_property $clock sources]]"
        }

        # The port delays refer to a register that the model hides, so the slacks differ by its clock
        # arrival. Each port gives instead the latest and earliest arrival that an input may have, and
        # the arrival at an output. Paths outside the clocks' groups are the crossings under
        # set_max_delay -ignore_clock_latency, which cannot take the capture clock arrival out of the
        # model's arc, so they are only counted.
        foreach name [input VIEWS_PORTS] {
            set port [get_ports -quiet $name]
            if {![llength $port]} {
                puts "views-read: missing $name"
                continue
            }
            set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            foreach check {setup hold} delay {max min} {
                set timed 0
                foreach clock [all_clocks] {
                    set group [get_name $clock]
                    foreach end [find_timing_paths $side $port -path_delay $delay -path_group $group \
                                     -group_path_count 1 -endpoint_path_count 1] {
                        set points [get_property $end points]
                        if {$side eq "-to"} {
                            set time [get_property [lindex $points end] arrival]
                        } elseif {$check eq "setup"} {
                            set time [expr {[get_property [lindex $points 0] arrival] + [get_property $end slack]}]
                        } else {
                            set time [expr {[get_property [lindex $points 0] arrival] - [get_property $end slack]}]
                        }
                        puts [format "views-read: time %s %s %s %.3f" $name $check $group $time]
                        incr timed
                    }
                }
                set groups [llength [find_timing_paths $side $port -path_delay $delay -group_path_count 1 \
                                         -endpoint_path_count 1]]
                if {$groups > $timed} {
                    puts "views-read: bounded $name $check [expr {$groups - $timed}]"
                }
            }
        }
    }
    default {
        error "unknown part $part"
    }
}
puts "views-read: done"
