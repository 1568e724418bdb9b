# The long nets of the block: those whose arcs can be resistance-dominated, which get a range of routing
# layers in the placement stage (Correlation of estimates with extraction, Layer ranges).
#
# An arc is resistance-dominated when the resistance of its wire (Rw) reaches the Liberty drive resistance
# of its driver (Rd). No route is shorter than the Manhattan distance from the driver to its load, and no
# signal layer has more resistance per micron than the most resistive layer of the signal range, so a net
# can be resistance-dominated only where that distance times that resistance reaches Rd at its farthest
# load. Nets that a clock drives or that the mode's case analysis holds constant are left out, and so are
# drivers without drive resistance (ties) and ports, whose buffers drive the nets inside.

# the highest wire resistance per micron among the layers of a routing range such as M2-M7, read from the
# technology setup's set_layer_rc lines (Liberty units, kohm per um)
proc most_resistive_layer {layer_rc range} {
    lassign [split $range -] low high
    set tech [ord::get_db_tech]
    set low_level [[$tech findLayer $low] getRoutingLevel]
    set high_level [[$tech findLayer $high] getRoutingLevel]
    set worst {}
    set source [open $layer_rc]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} continue
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "long_nets.tcl: $layer_rc names layer $name, which the technology lacks"
        }
        set level [$layer getRoutingLevel]
        if {$level < $low_level || $level > $high_level} continue
        if {$worst eq "" || $value > [lindex $worst 1]} {
            set worst [list $name $value]
        }
    }
    close $source
    if {$worst eq ""} {
        error "long_nets.tcl: $layer_rc holds no resistance for $range"
    }
    return $worst
}

proc pin_centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the nets as a list of {name driver drive_kohm distance_um}, with the resistance per micron in kohm
proc long_nets {resistance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads [pin_centre $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [pin_centre $bterm]
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "long_nets.tcl: no timing pin for $name"
        }
        set port [$pin liberty_port]
        if {$port eq "NULL" || [sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
        set drive [get_property $port drive_resistance]
        if {$drive <= 0} continue
        lassign [pin_centre $driver] x y
        set far 0
        foreach load $loads {
            lassign $load load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance > $far} {
                set far $distance
            }
        }
        set far [expr {double($far) / $dbu}]
        if {$far * $resistance >= $drive} {
            lappend found [list [$net getName] $name $drive $far]
        }
    }
    return $found
}
