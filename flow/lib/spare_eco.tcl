set both_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set base [setting ECO_BASE]
set step [setting ECO_STEP]

# the step's own record, a Tcl dictionary that the next step reads
proc save_record {name record} {
    set out [open $::results/$name w]
    puts $out $record
    close $out
}

proc load_record {name} {
    set source [open [need_file $::results/$name]]
    set record [read $source]
    close $source
    return $record
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_list {items} {
    return "\[[join [lmap item $items {json_string $item}] {, }]\]"
}

# JSON as a Tcl dictionary: strings are escaped, so names with brackets come through whole
proc read_json {path} {
    exec python3 -c {
import json, sys
def word(text):
    text = str(text)
    if text and not any(c in text for c in "{}\\\"") and text[-1] != "\\":
        return "{" + text + "}"
    return "".join("\\" + c if not c.isalnum() and c not in "._-" else c for c in text) or "{}"
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(word(key) + " " + tcl(item) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    return word(value)
print(tcl(json.load(open(sys.argv[1])))[1:-1])
} [need_file $path]
}

proc net_named {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_centre {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    return [centre [$object getInst]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc average {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc signal_terms {inst direction} {
    lmap iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getIoType] ne $direction} continue
        set iterm
    }
}

proc wire_total {block} {
    set total 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr total [$wire getLength]
        }
    }
    expr {$total / double($::dbu)}
}

# the clock port behind a leaf net, through buffers only: a leaf behind a clock gate or an inverter
# would change what the spare flop samples
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return ""
        }
        set inputs [signal_terms $inst INPUT]
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}
proc sta_pin {object} {
    if {[string match *dbBTerm* $object]} {
        return [get_ports [escaped [$object getName]]]
    }
    get_pins [escaped [[$object getInst] getName]]/[[$object getMTerm] getName]
}
proc lib_pin {master pin} {
    set found [get_lib_pins -quiet */$master/$pin]
    if {![llength $found]} {
        error "spare_eco.tcl: no Liberty pin $master/$pin"
    }
    lindex $found 0
}
# the later of the rising and falling arrivals, and the earlier of the required times; none where the
# pin is not timed
proc pin_arrival {pin} {
    set times {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend times $value
        }
    }
    expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}
}
proc pin_required {pin} {
    set times {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {[string is double -strict $arrival] && [string is double -strict $slack] &&
            abs($arrival) < 1e6 && abs($slack) < 1e6} {
            lappend times [expr {$arrival + $slack}]
        }
    }
    expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}
}

# the base's timing at SS on its extraction, one pin a line (pin, arrival, required; "-" where none), for
# the patch's mapping and its inverters (flow/lib/eco_patch.py --timing)
if {$step eq "timing"} {
    read_db [need_file $base/6_final.odb]
    read_constraints
    read_spef -corner slow [need_file $base/6_final.spef]
    set out [open $results/base_timing.tsv w]
    puts $out "# max arrival and required time (ps) of each pin and port of [file join $base 6_final.odb] at SS on its\
 extraction, written by flow/lib/spare_eco.tcl"
    set count 0
    foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
        set arrival [pin_arrival $pin]
        set required [pin_required $pin]
        if {$arrival eq "" && $required eq ""} continue
        puts $out [format "%s\t%s\t%s" [get_full_name $pin] [expr {$arrival eq "" ? "-" : [format %.1f $arrival]}] \
            [expr {$required eq "" ? "-" : [format %.1f $required]}]]
        incr count
    }
    close $out
    puts "spare_eco.tcl: timing of $count pins and ports written to $results/base_timing.tsv"
    exit
}

if {$step eq "patch"} {
    read_db [need_file $base/6_final.odb]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set plan [read_json [file join $block_dir spares.json]]
    set prefix [dict get $plan prefix]
    set reach [dict get $plan reach_um]
    set patch [read_json [setting ECO_PATCH]]
    set wire_before [wire_total $block]

    # free spares by type: every input on the group's tie net, the output open
    set free [dict create]
    set spare_count 0
    foreach inst [$block getInsts] {
        if {![regexp "^(${prefix}_\\d+_\\d+)_\\d+\$" [$inst getName] -> group]} continue
        incr spare_count
        set tie [$block findNet ${group}_lo]
        set open 1
        # the flop's clock pin is left open at placement, so that the tree builder passes it by
        foreach iterm [signal_terms $inst INPUT] {
            set net [$iterm getNet]
            if {$tie eq "NULL" || ($net ne $tie && !($net eq "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"))} {
                set open 0
            }
        }
        foreach iterm [signal_terms $inst OUTPUT] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set open 0
            }
        }
        if {$open} {
            dict lappend free [[$inst getMaster] getName] [list $inst [centre $inst]]
        }
    }
    if {$spare_count == 0} {
        error "spare_eco.tcl: $base/6_final.odb holds no spare cells named ${prefix}_*"
    }
    puts "spare_eco.tcl: $spare_count spares, free by type: [join [lmap {type list} $free {string cat $type=[llength $list]}] {, }]"

    # the patch's cells, with what they connect to
    set cells [dict create]
    foreach kind {gates flops} {
        if {![dict exists $patch $kind]} continue
        foreach cell [dict get $patch $kind] {
            dict set cell kind $kind
            dict set cells [dict get $cell name] $cell
        }
    }
    if {![dict size $cells]} {
        error "spare_eco.tcl: the patch has no gates and no flops"
    }
    set sinks [expr {[dict exists $patch sinks] ? [dict get $patch sinks] : {}}]
    set sink_pins [dict create]
    foreach sink $sinks {
        set inst [$block findInst [dict get $sink instance]]
        if {$inst eq "NULL" || [$inst findITerm [dict get $sink pin]] eq "NULL"} {
            error "spare_eco.tcl: no pin [dict get $sink instance]/[dict get $sink pin] for a sink of the patch"
        }
        dict lappend sink_pins [lindex [dict get $sink net] 1] [$inst findITerm [dict get $sink pin]]
    }

    # existing pins and new nets of each patch cell
    proc cell_anchors {} {
        upvar #0 block block cells cells sink_pins sink_pins anchors anchors new_nets new_nets
        set anchors [dict create]
        set new_nets [dict create]
        dict for {name cell} $cells {
            set points {}
            set ends [dict merge [dict get $cell inputs] [dict get $cell output]]
            dict for {pin end} $ends {
                lassign $end kind net_name
                if {$kind eq "existing"} {
                    set net [net_named $block $net_name]
                    if {$net eq "NULL"} {
                        error "spare_eco.tcl: $name/$pin names net $net_name, which the base database lacks"
                    }
                    set driver [driver_of $net]
                    if {$driver ne ""} {
                        lappend points [pin_centre $driver]
                    }
                } else {
                    dict lappend new_nets $net_name $name
                    if {[dict exists $sink_pins $net_name]} {
                        foreach iterm [dict get $sink_pins $net_name] {
                            lappend points [pin_centre $iterm]
                        }
                    }
                }
            }
            dict set anchors $name $points
        }
    }
    cell_anchors

    # the centroid of a gate's pins as the assignment measured it, for the reach
    proc gate_centroid {name anchors cells new_nets assigned} {
        set points [dict get $anchors $name]
        dict for {pin end} [dict merge [dict get $cells $name inputs] [dict get $cells $name output]] {
            lassign $end kind net_name
            if {$kind ne "new"} continue
            foreach other [dict get $new_nets $net_name] {
                if {$other ne $name && [dict exists $assigned $other]} {
                    lappend points [lindex [dict get $assigned $other] 1]
                }
            }
        }
        average $points
    }

    # assignment: cells with the most fixed pins first, then those fed by new nets alone, each at the
    # centroid of its own pins and of the spares already given to its neighbours on new nets
    set assigned [dict create]
    while {[dict size $assigned] < [dict size $cells]} {
        set best ""
        dict for {name cell} $cells {
            if {[dict exists $assigned $name]} continue
            set points [dict get $anchors $name]
            dict for {pin end} [dict merge [dict get $cell inputs] [dict get $cell output]] {
                lassign $end kind net_name
                if {$kind ne "new"} continue
                foreach other [dict get $new_nets $net_name] {
                    if {$other ne $name && [dict exists $assigned $other]} {
                        lappend points [lindex [dict get $assigned $other] 1]
                    }
                }
            }
            if {![llength $points]} continue
            set rank [list [llength $points] $name]
            if {$best eq "" || [lindex $rank 0] > [lindex $best 0] ||
                ([lindex $rank 0] == [lindex $best 0] && [string compare [lindex $rank 1] [lindex $best 1]] < 0)} {
                set best [list [llength $points] $name [average $points]]
            }
        }
        if {$best eq ""} {
            set left {}
            foreach name [dict keys $cells] {
                if {![dict exists $assigned $name]} {
                    lappend left $name
                }
            }
            error "spare_eco.tcl: [join $left {, }] reach no existing pin through the patch's nets"
        }
        lassign $best count name centroid
        set type [dict get $cells $name cell]
        set nearest ""
        set candidates [expr {[dict exists $free $type] ? [dict get $free $type] : {}}]
        foreach candidate $candidates {
            set gap [distance $centroid [lindex $candidate 1]]
            if {$nearest eq "" || $gap < [lindex $nearest 0] ||
                ($gap == [lindex $nearest 0] && [string compare [[lindex $candidate 0] getName] [[lindex $nearest 1] getName]] < 0)} {
                set nearest [list $gap {*}$candidate]
            }
        }
        set where [format "(%.2f, %.2f)" {*}$centroid]
        if {$nearest eq ""} {
            error "spare_eco.tcl: no free spare $type is left for $name at $where"
        }

        # no free spare within reach: a gate of the type placed earlier, whose spare lies within this gate's
        # reach, moves to a free spare within its own. The gates of a compare read pins that lie together,
        # and the first of them would else take the spares that the last one needs.
        if {[lindex $nearest 0] > $reach} {
            set swap ""
            dict for {other entry} $assigned {
                if {[dict get $cells $other cell] ne $type} continue
                set gap [distance $centroid [lindex $entry 1]]
                if {$gap > $reach} continue
                set other_centroid [gate_centroid $other $anchors $cells $new_nets $assigned]
                foreach candidate $candidates {
                    set other_gap [distance $other_centroid [lindex $candidate 1]]
                    if {$other_gap > $reach} continue
                    if {$swap eq "" || $gap + $other_gap < [lindex $swap 0]} {
                        set swap [list [expr {$gap + $other_gap}] $other $candidate $other_gap $gap]
                    }
                }
            }
            if {$swap ne ""} {
                lassign $swap total other candidate other_gap gap
                set taken [dict get $assigned $other]
                dict set assigned $other [list {*}$candidate $other_gap]
                set candidates [lsearch -all -inline -not -exact $candidates $candidate]
                lappend candidates [lrange $taken 0 1]
                puts [format "spare_eco.tcl: %s (%s) moves to %s, %.2f um from its pins' centroid, to free %s" $other \
                    $type [[lindex $candidate 0] getName] $other_gap [[lindex $taken 0] getName]]
                set nearest [list $gap {*}[lrange $taken 0 1]]
            }
        }
        if {[lindex $nearest 0] > $reach} {
            error "spare_eco.tcl: no free spare $type within $reach um of $name at $where; the nearest free one, [[lindex $nearest 1] getName], is [format %.2f [lindex $nearest 0]] um away"
        }
        dict set assigned $name [list {*}[lrange $nearest 1 2] [lindex $nearest 0]]
        dict set free $type [lsearch -all -inline -not -exact $candidates [lrange $nearest 1 2]]
        puts [format "spare_eco.tcl: %s (%s) -> %s, %.2f um from its pins' centroid %s" $name $type \
            [[lindex $nearest 1] getName] [lindex $nearest 0] $where]
    }

    # refinement: the greedy assignment can chain a patch's gates across groups, and a spare's weak output
    # pays for every micron at the slow corner. Each gate in turn moves to a free spare of its type, or
    # swaps with another patch gate of its type, where that shortens the patch's weighted nets most (the half
    # perimeter of each net's pins: the routed pins of its existing nets, the moved sinks and the spares,
    # times the net's weight), while every gate stays within the reach of its pins' centroid; until no move
    # gains. The weights start at 1. Each assignment is then timed at SS with the patch in place, in a
    # trial that is taken back (the base's extraction, the touched nets estimated), and every net whose slack
    # lacks ECO_TIMING_MARGIN, or whose slew exceeds ECO_SLEW_TARGET, gains weight for the next round, by
    # ECO_TIMING_WEIGHT for each margin lacked. The best timed assignment of ECO_TIMING_ROUNDS rounds stands.
    proc net_structures {} {
        upvar #0 block block cells cells sink_pins sink_pins fixed_points fixed_points gate_nets gate_nets net_gates net_gates
        set fixed_points [dict create]
        set gate_nets [dict create]
        dict for {name cell} $cells {
            dict for {pin end} [dict merge [dict get $cell inputs] [dict get $cell output]] {
                lassign $end kind net_name
                set key [list $kind $net_name]
                dict lappend gate_nets $name $key
                if {[dict exists $fixed_points $key]} continue
                set points {}
                if {$kind eq "existing"} {
                    set net [net_named $block $net_name]
                    foreach iterm [$net getITerms] {
                        lappend points [pin_centre $iterm]
                    }
                    foreach bterm [$net getBTerms] {
                        lappend points [pin_centre $bterm]
                    }
                } elseif {[dict exists $sink_pins $net_name]} {
                    foreach iterm [dict get $sink_pins $net_name] {
                        lappend points [pin_centre $iterm]
                    }
                }
                dict set fixed_points $key $points
            }
        }
        set net_gates [dict create]
        dict for {name keys} $gate_nets {
            foreach key [lsort -unique $keys] {
                dict lappend net_gates $key $name
            }
        }
    }
    net_structures
    proc net_length {key fixed_points net_gates assigned} {
        set points [dict get $fixed_points $key]
        foreach gate [dict get $net_gates $key] {
            lappend points [lindex [dict get $assigned $gate] 1]
        }
        if {[llength $points] < 2} {
            return 0.0
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
    }
    proc gates_length {gates gate_nets fixed_points net_gates assigned {weights {}}} {
        set keys {}
        foreach gate $gates {
            lappend keys {*}[dict get $gate_nets $gate]
        }
        set total 0.0
        foreach key [lsort -unique $keys] {
            set weight [expr {[dict exists $weights $key] ? [dict get $weights $key] : 1.0}]
            set total [expr {$total + $weight * [net_length $key $fixed_points $net_gates $assigned]}]
        }
        return $total
    }
    # moves and swaps under the weights; returns the assignment, the free spares and the moves made
    proc refine {assigned free weights} {
        upvar #0 cells cells gate_nets gate_nets fixed_points fixed_points net_gates net_gates anchors anchors \
            new_nets new_nets reach reach
        set greedy $assigned
        set greedy_free $free
        set moves 0
        for {set pass 0} {$pass < 8} {incr pass} {
            set gained 0
            foreach name [lsort [dict keys $cells]] {
                set type [dict get $cells $name cell]
                set here [dict get $assigned $name]
                set now [gates_length [list $name] $gate_nets $fixed_points $net_gates $assigned $weights]
                set best ""
                # a free spare of the type
                foreach candidate [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] {
                    set trial [dict replace $assigned $name [list {*}$candidate 0.0]]
                    set length [gates_length [list $name] $gate_nets $fixed_points $net_gates $trial $weights]
                    if {$length < $now - 0.5 && ($best eq "" || $length < [lindex $best 0])} {
                        set best [list $length free $candidate]
                    }
                }
                # a swap with another gate of the type
                foreach other [lsort [dict keys $cells]] {
                    if {$other eq $name || [dict get $cells $other cell] ne $type} continue
                    set there [dict get $assigned $other]
                    set trial [dict replace $assigned $name [list {*}[lrange $there 0 1] 0.0] $other [list {*}[lrange $here 0 1] 0.0]]
                    set old [gates_length [list $name $other] $gate_nets $fixed_points $net_gates $assigned $weights]
                    set length [gates_length [list $name $other] $gate_nets $fixed_points $net_gates $trial $weights]
                    if {$length < $old - 0.5 && ($best eq "" || $length - $old + $now < [lindex $best 0])} {
                        set best [list [expr {$length - $old + $now}] swap $other]
                    }
                }
                if {$best eq ""} continue
                if {[lindex $best 1] eq "free"} {
                    set candidate [lindex $best 2]
                    set trial [dict replace $assigned $name [list {*}$candidate 0.0]]
                    set gap [distance [gate_centroid $name $anchors $cells $new_nets $trial] [lindex $candidate 1]]
                    if {$gap > $reach} continue
                    dict set assigned $name [list {*}$candidate $gap]
                    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $candidate]
                    dict lappend free $type [lrange $here 0 1]
                } else {
                    set other [lindex $best 2]
                    set there [dict get $assigned $other]
                    set trial [dict replace $assigned $name [list {*}[lrange $there 0 1] 0.0] $other [list {*}[lrange $here 0 1] 0.0]]
                    set gap_name [distance [gate_centroid $name $anchors $cells $new_nets $trial] [lindex $there 1]]
                    set gap_other [distance [gate_centroid $other $anchors $cells $new_nets $trial] [lindex $here 1]]
                    if {$gap_name > $reach || $gap_other > $reach} continue
                    dict set assigned $name [list {*}[lrange $there 0 1] $gap_name]
                    dict set assigned $other [list {*}[lrange $here 0 1] $gap_other]
                }
                incr moves
                set gained 1
            }
            if {!$gained} break
        }
        # every gate's distance from its pins' centroid again, now that its neighbours moved; a gate beyond
        # the reach takes the assignment before the refinement back
        set beyond {}
        dict for {name entry} $assigned {
            set gap [distance [gate_centroid $name $anchors $cells $new_nets $assigned] [lindex $entry 1]]
            dict set assigned $name [list {*}[lrange $entry 0 1] $gap]
            if {$gap > $reach} {
                lappend beyond $name
            }
        }
        if {[llength $beyond]} {
            puts "spare_eco.tcl: refinement left [join $beyond {, }] beyond the reach; the assignment before it stands"
            return [list $greedy $greedy_free 0]
        }
        list $assigned $free $moves
    }

    # each spare flop takes the leaf clock net of the nearest register on the patch's clock
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}_" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        lappend registers [list $inst [centre $inst] [$clock getNet]]
    }
    proc flop_leaves {assigned {quiet 0}} {
        upvar #0 cells cells registers registers
        set leaves [dict create]
        set ports [dict create]
        dict for {name cell} $cells {
            if {[dict get $cell kind] ne "flops"} continue
            set spare [lindex [dict get $assigned $name] 0]
            set at [centre $spare]
            set order [lsort -real -index 0 [lmap register $registers {list [distance $at [lindex $register 1]] {*}$register}]]
            set leaf ""
            foreach register $order {
                set net [lindex $register 3]
                if {![dict exists $ports $net]} {
                    dict set ports $net [clock_port $net]
                }
                if {[dict get $ports $net] eq [dict get $cell clock]} {
                    set leaf $register
                    break
                }
            }
            if {$leaf eq ""} {
                error "spare_eco.tcl: no register on clock [dict get $cell clock] through buffers alone for $name"
            }
            dict set leaves $name [lindex $leaf 3]
            if {!$quiet} {
                puts [format "spare_eco.tcl: %s clocked from %s, the leaf of %s (%.2f um)" $name [[lindex $leaf 3] getName] \
                    [[lindex $leaf 1] getName] [lindex $leaf 0]]
            }
        }
        return $leaves
    }

    # the base's timing at SS on its extraction, for the trials
    read_constraints
    read_spef -corner slow [need_file $base/6_final.spef]
    read_spef -corner fast $base/6_final.spef
    source [need_file [setting FLOW_ECO_TRIAL]]
    set timing_rounds [setting ECO_TIMING_ROUNDS]
    set timing_margin [setting ECO_TIMING_MARGIN]
    set timing_weight [setting ECO_TIMING_WEIGHT]
    set slew_target [setting ECO_SLEW_TARGET]
    proc new_or_existing {block end} {
        lassign $end kind name
        set net [net_named $block $name]
        if {$kind eq "new" && $net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
        }
        if {$net eq "NULL"} {
            error "spare_eco.tcl: no net $name"
        }
        return $net
    }
    # dont_touch comes off the spare and the nets that it leaves; the trial takes that back too
    proc reconnect {iterm net} {
        [$iterm getInst] setDoNotTouch 0
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect $net
    }
    # the assignment timed in a trial: the worst setup slack at SS at a pin of the patch, the largest slew
    # there, and each patch net's worst slack and slew at the patch's pins on it
    proc time_assignment {assigned} {
        upvar #0 block block cells cells sinks sinks
        set leaves [flop_leaves $assigned 1]
        eco_trial_begin
        set pins {}
        dict for {name cell} $cells {
            set spare [lindex [dict get $assigned $name] 0]
            dict for {pin end} [dict merge [dict get $cell inputs] [dict get $cell output]] {
                if {[dict get $cell kind] eq "flops" && $pin in {CLK SE SI}} continue
                reconnect [$spare findITerm $pin] [new_or_existing $block $end]
                lappend pins [list [list {*}$end] "[$spare getName]/$pin"]
            }
            if {[dict get $cell kind] eq "flops"} {
                reconnect [$spare findITerm CLK] [dict get $leaves $name]
            }
        }
        foreach sink $sinks {
            set iterm [[$block findInst [dict get $sink instance]] findITerm [dict get $sink pin]]
            reconnect $iterm [new_or_existing $block [dict get $sink net]]
            lappend pins [list [list {*}[dict get $sink net]] [dict get $sink instance]/[dict get $sink pin]]
        }
        set worst ""
        set worst_pin ""
        set slew_worst 0.0
        set net_slack [dict create]
        set net_slew [dict create]
        foreach entry $pins {
            lassign $entry key name
            set pin [get_pins [escaped $name]]
            set slack [get_property $pin slack_max]
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || abs($slew) > 1e6} {
                set slew 0.0
            }
            set slew_worst [expr {max($slew_worst, $slew)}]
            dict set net_slew $key [expr {[dict exists $net_slew $key] ? max([dict get $net_slew $key], $slew) : $slew}]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin $pin
            }
            dict set net_slack $key [expr {[dict exists $net_slack $key] ? min([dict get $net_slack $key], $slack) : $slack}]
        }
        # the patch cells on the worst path from its start, and the input pins by which it enters them
        set critical {}
        set entries {}
        if {$worst_pin ne ""} {
            set spare_cells [dict create]
            dict for {name entry} $assigned {
                dict set spare_cells [[lindex $entry 0] getName] $name
            }
            set ends [find_timing_paths -through $worst_pin -path_delay max -group_path_count 1]
            if {[llength $ends]} {
                foreach pin [lreverse [[[lindex $ends 0] path] pins]] {
                    set inst [file dirname [get_full_name $pin]]
                    if {![dict exists $spare_cells $inst]} continue
                    set name [dict get $spare_cells $inst]
                    if {$name ni $critical} {
                        lappend critical $name
                        lappend entries [list $name [file tail [get_full_name $pin]]]
                    }
                }
            }
        }
        eco_trial_undo
        list $worst $slew_worst $net_slack $net_slew $critical $entries
    }
    # a timed assignment's standing: its worst slack less what its worst slew exceeds the target by
    proc standing {timed} {
        upvar #0 slew_target slew_target
        lassign $timed worst slew
        expr {($worst eq "" ? 0.0 : $worst) - max(0.0, $slew - $slew_target)}
    }
    # a timed assignment that has the margin and keeps the slew target needs no path moves or taps
    proc meets_targets {timed} {
        upvar #0 slew_target slew_target timing_margin timing_margin
        lassign $timed worst slew
        expr {$worst ne "" && $worst >= $timing_margin && $slew <= $slew_target}
    }

    # rounds of refinement and timing from an assignment; returns the best timed one, as timed, assignment,
    # free spares, round and moves
    proc timing_rounds {assigned free label} {
        upvar #0 cells cells gate_nets gate_nets fixed_points fixed_points net_gates net_gates timing_rounds timing_rounds \
            timing_margin timing_margin timing_weight timing_weight slew_target slew_target
        set length [gates_length [dict keys $cells] $gate_nets $fixed_points $net_gates $assigned]
        set timed [time_assignment $assigned]
        puts [format "spare_eco.tcl: %s: the patch's nets %.1f um, worst slack %s ps at SS, worst slew %.1f ps" \
            $label $length [lindex $timed 0] [lindex $timed 1]]
        set weights [dict create]
        set best ""
        set start $assigned
        set start_free $free
        for {set round 1} {$round <= $timing_rounds} {incr round} {
            lassign [refine $start $start_free $weights] assigned free moves
            set timed [time_assignment $assigned]
            set length [gates_length [dict keys $cells] $gate_nets $fixed_points $net_gates $assigned]
            puts [format "spare_eco.tcl: round %d: %d moves, the patch's nets %.1f um, worst slack %s ps at SS, worst slew %.1f ps" \
                $round $moves $length [lindex $timed 0] [lindex $timed 1]]
            if {$best eq "" || [standing $timed] > [standing [lindex $best 0]]} {
                set best [list $timed $assigned $free $round $moves]
            }
            # weights for the next round, on top of this round's
            lassign $timed worst slew_worst net_slack net_slew
            dict for {key names} $net_gates {
                set lacking 0.0
                if {[dict exists $net_slack $key]} {
                    set lacking [expr {max(0.0, $timing_margin - [dict get $net_slack $key]) / $timing_margin}]
                }
                if {[dict exists $net_slew $key]} {
                    set lacking [expr {$lacking + max(0.0, [dict get $net_slew $key] - $slew_target) / $timing_margin}]
                }
                set weight [expr {[dict exists $weights $key] ? [dict get $weights $key] : 1.0}]
                dict set weights $key [expr {$weight + $timing_weight * $lacking}]
            }
            set start $assigned
            set start_free $free
        }
        return $best
    }

    set before_refinement [gates_length [dict keys $cells] $gate_nets $fixed_points $net_gates $assigned]
    set best [timing_rounds $assigned $free "greedy assignment"]

    lassign $best timed assigned free round moves
    set after_refinement [gates_length [dict keys $cells] $gate_nets $fixed_points $net_gates $assigned]
    puts [format "spare_eco.tcl: refinement: round %d stands (%d moves), the patch's nets %.1f um to %.1f um (half perimeters), worst slack %s ps at SS in its trial, worst slew %.1f ps" \
        $round $moves $before_refinement $after_refinement [lindex $timed 0] [lindex $timed 1]]

    # path moves: the rounds weigh wire, not the path, and can leave a late input's gate a group away
    # from its driver. Each patch gate on the worst path in turn tries the free spares of its type nearest
    # its pins' centroid and a swap with each other patch gate of its type, each timed in a trial; its
    # best move is made where the standing gains. The moves end when the assignment has the margin within
    # the slew target, when no gate of the worst path gains, or when the trials (ECO_PATH_TRIALS, shared
    # with the taps below) run out.
    proc beyond_reach {assigned} {
        upvar #0 cells cells anchors anchors new_nets new_nets reach reach
        set beyond {}
        dict for {name entry} $assigned {
            if {[distance [gate_centroid $name $anchors $cells $new_nets $assigned] [lindex $entry 1]] > $reach} {
                lappend beyond $name
            }
        }
        return $beyond
    }
    proc path_moves {timed assigned free} {
        upvar #0 cells cells anchors anchors new_nets new_nets trials trials path_trials path_trials path_moves path_moves
        set nearest 6
        set tried {}
        while {$trials < $path_trials && ![meets_targets $timed]} {
            set name ""
            foreach gate [lindex $timed 4] {
                if {$gate ni $tried} {
                    set name $gate
                    break
                }
            }
            if {$name eq ""} break
            lappend tried $name
            set type [dict get $cells $name cell]
            set here [dict get $assigned $name]
            set centroid [gate_centroid $name $anchors $cells $new_nets $assigned]
            set options {}
            set near {}
            foreach candidate [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] {
                lappend near [list [distance $centroid [lindex $candidate 1]] $candidate]
            }
            foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {$nearest - 1}]] {
                lappend options [list free [lindex $entry 1]]
            }
            foreach other [lsort [dict keys $cells]] {
                if {$other ne $name && [dict get $cells $other cell] eq $type} {
                    lappend options [list swap $other]
                }
            }
            set choice ""
            foreach option $options {
                if {$trials >= $path_trials} break
                lassign $option kind target
                if {$kind eq "free"} {
                    set trial [dict replace $assigned $name [list {*}$target 0.0]]
                } else {
                    set there [dict get $assigned $target]
                    set trial [dict replace $assigned $name [list {*}[lrange $there 0 1] 0.0] $target [list {*}[lrange $here 0 1] 0.0]]
                }
                if {[llength [beyond_reach $trial]]} continue
                incr trials
                set trial_timed [time_assignment $trial]
                if {[standing $trial_timed] > [standing $timed] + 1.0 &&
                    ($choice eq "" || [standing $trial_timed] > [standing [lindex $choice 0]])} {
                    set choice [list $trial_timed $trial $kind $target]
                }
            }
            if {$choice eq ""} continue
            lassign $choice timed assigned kind target
            if {$kind eq "free"} {
                dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $target]
                dict lappend free $type [lrange $here 0 1]
                set where [[lindex $target 0] getName]
            } else {
                set where "the spare of $target"
            }
            incr path_moves
            set tried {}
            puts [format "spare_eco.tcl: path move %d: %s (%s) to %s, worst slack %.1f ps at SS in its trial, worst slew %.1f ps" \
                $path_moves $name $type $where [lindex $timed 0] [lindex $timed 1]]
        }
        list $timed $assigned $free
    }

    # taps: a weak base driver pays for every micron of the patch's wire on its net. For each existing net
    # by which the worst path enters the patch, the patch gates on it take a free spare buffer instead, at
    # the buffers nearest the net's driver, each timed in a trial; the best tap stays where the standing
    # gains, and the path moves run again. A buffer leaves the function as it was.
    set buffer_type ""
    foreach entry [dict get $plan mix] {
        set type [dict get $entry cell]
        set lib_cell [lindex [get_lib_cells -quiet */$type] 0]
        if {$lib_cell ne "" && [get_property $lib_cell is_buffer] && [dict exists $free $type]} {
            set buffer_type $type
            break
        }
    }
    proc tapped {cells net_name tap} {
        upvar #0 buffer_pins buffer_pins buffer_type buffer_type
        lassign $buffer_pins input output
        set tap_net eco_$tap
        dict for {name cell} $cells {
            dict for {pin end} [dict get $cell inputs] {
                if {[lindex $end 0] eq "existing" && [lindex $end 1] eq $net_name} {
                    dict set cells $name inputs $pin [list new $tap_net]
                }
            }
        }
        dict set cells $tap [dict create name $tap cell $buffer_type kind gates \
            inputs [dict create $input [list existing $net_name]] output [dict create $output [list new $tap_net]]]
        return $cells
    }
    proc set_cells {new} {
        upvar #0 cells cells
        set cells $new
        cell_anchors
        net_structures
    }

    set path_trials [setting ECO_PATH_TRIALS]
    set trials 0
    set path_moves 0
    set taps 0
    set started [clock milliseconds]
    lassign [path_moves $timed $assigned $free] timed assigned free
    if {$buffer_type ne ""} {
        set spare [lindex [dict get $free $buffer_type] 0 0]
        set buffer_pins [list [[lindex [signal_terms $spare INPUT] 0] getMTerm] [[lindex [signal_terms $spare OUTPUT] 0] getMTerm]]
        set buffer_pins [lmap term $buffer_pins {$term getName}]
    }
    set untapped {}
    while {$buffer_type ne "" && $trials < $path_trials && ![meets_targets $timed]} {
        # the existing nets by which the worst path enters the patch, not tried yet
        set nets {}
        foreach entry [lindex $timed 5] {
            lassign $entry name pin
            if {[dict get $cells $name cell] eq $buffer_type || ![dict exists $cells $name inputs $pin]} continue
            lassign [dict get $cells $name inputs $pin] kind net_name
            if {$kind eq "existing" && $net_name ni $nets && $net_name ni $untapped} {
                lappend nets $net_name
            }
        }
        if {![llength $nets]} break
        set choice ""
        foreach net_name $nets {
            lappend untapped $net_name
            set driver [driver_of [net_named $block $net_name]]
            if {$driver eq ""} continue
            set at [pin_centre $driver]
            set tap t$taps
            set tap_cells [tapped $cells $net_name $tap]
            set near {}
            foreach candidate [dict get $free $buffer_type] {
                lappend near [list [distance $at [lindex $candidate 1]] $candidate]
            }
            set saved $cells
            set_cells $tap_cells
            foreach entry [lrange [lsort -real -index 0 $near] 0 2] {
                if {$trials >= $path_trials} break
                set trial [dict replace $assigned $tap [list {*}[lindex $entry 1] 0.0]]
                if {[llength [beyond_reach $trial]]} continue
                incr trials
                set trial_timed [time_assignment $trial]
                if {[standing $trial_timed] > [standing $timed] + 1.0 &&
                    ($choice eq "" || [standing $trial_timed] > [standing [lindex $choice 0]])} {
                    set choice [list $trial_timed $trial $tap_cells [lindex $entry 1] $net_name]
                }
            }
            set_cells $saved
        }
        if {$choice eq ""} break
        lassign $choice timed assigned tap_cells spare net_name
        set_cells $tap_cells
        dict set free $buffer_type [lsearch -all -inline -not -exact [dict get $free $buffer_type] $spare]
        puts [format "spare_eco.tcl: tap %d: %s on %s takes the patch's pins of %s, worst slack %.1f ps at SS in its trial, worst slew %.1f ps" \
            $taps [[lindex $spare 0] getName] $net_name $net_name [lindex $timed 0] [lindex $timed 1]]
        incr taps
        set untapped {}
        lassign [path_moves $timed $assigned $free] timed assigned free
    }
    dict for {name entry} $assigned {
        dict set assigned $name [list {*}[lrange $entry 0 1] [distance [gate_centroid $name $anchors $cells $new_nets $assigned] [lindex $entry 1]]]
    }
    puts [format "spare_eco.tcl: path moves: %d moves and %d taps in %d trials (%.1f s), worst slack %s ps at SS in its trial, worst slew %.1f ps; worst path through %s" \
        $path_moves $taps $trials [expr {([clock milliseconds] - $started) / 1000.0}] [lindex $timed 0] [lindex $timed 1] [join [lindex $timed 4] {, }]]
    dict for {name entry} $assigned {
        puts [format "spare_eco.tcl: %s (%s) at %s, %.2f um from its pins' centroid" $name [dict get $cells $name cell] \
            [[lindex $entry 0] getName] [lindex $entry 2]]
    }
    lassign $timed worst slew_worst net_slack net_slew
    foreach {key slew} [lrange [lsort -stride 2 -index 1 -real -decreasing $net_slew] 0 9] {
        puts [format "spare_eco.tcl: %s net %s: slew %.1f ps, slack %s ps at the patch's pins in the trial" [lindex $key 0] \
            [lindex $key 1] $slew [expr {[dict exists $net_slack $key] ? [format %.1f [dict get $net_slack $key]] : "none"}]]
    }
    set leaves [flop_leaves $assigned]

    # rewiring: every net that gains or loses a pin is routed again
    set touched [dict create]
    proc move_pin {iterm net} {
        upvar touched touched
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    set used {}
    dict for {name cell} $cells {
        set spare [lindex [dict get $assigned $name] 0]
        $spare setDoNotTouch 0
        dict for {pin end} [dict get $cell inputs] {
            if {[dict get $cell kind] eq "flops" && $pin in {CLK SE SI}} continue
            set iterm [$spare findITerm $pin]
            if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
                error "spare_eco.tcl: $name: [dict get $cell cell] has no input $pin"
            }
            move_pin $iterm [new_or_existing $block $end]
        }
        dict for {pin end} [dict get $cell output] {
            set iterm [$spare findITerm $pin]
            if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                error "spare_eco.tcl: $name: [dict get $cell cell] has no output $pin"
            }
            set net [new_or_existing $block $end]
            if {[driver_of $net] ne ""} {
                error "spare_eco.tcl: $name/$pin would drive [$net getName], which has a driver"
            }
            move_pin $iterm $net
        }
        if {[dict get $cell kind] eq "flops"} {
            move_pin [$spare findITerm CLK] [dict get $leaves $name]
        }
        $spare setDoNotTouch 1
        lappend used [list $name [dict get $cell cell] [$spare getName] [format %.2f [lindex [dict get $assigned $name] 2]]]
    }
    foreach sink $sinks {
        set iterm [[$block findInst [dict get $sink instance]] findITerm [dict get $sink pin]]
        move_pin $iterm [new_or_existing $block [dict get $sink net]]
    }

    # a spare input left on an old net, or an undriven new net, is a patch fault
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[driver_of $net] eq "" && [llength [$net getITerms]] > 0} {
            error "spare_eco.tcl: net $name has loads and no driver after the patch"
        }
    }
    set patch_nets [lsort [dict keys $new_nets]]
    foreach name [dict keys $cells] {
        foreach iterm [[lindex [dict get $assigned $name] 0] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[$net getSigType] eq "SIGNAL" && ![regexp "^${prefix}_\\d+_\\d+_lo\$" [$net getName]]} {
                lappend patch_nets [$net getName]
            }
        }
    }
    set patch_nets [lsort -unique $patch_nets]

    set routed 0
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr routed
        }
    }
    puts "spare_eco.tcl: [llength $used] spares used, [dict size $touched] nets touched, $routed of them had wires"

    write_db $results/patched.odb
    write_def $results/patched.def
    set out [open $results/touched.txt w]
    puts $out [join [lsort [dict keys $touched]] \n]
    close $out
    save_record patch.record [dict create change [dict get $patch change] used $used touched [lsort [dict keys $touched]] \
        patch_nets $patch_nets wire_before $wire_before]
    exit
}

# nets that the route step added to the touched ones, one a line (none before the first pass)
proc read_neighbours {path} {
    if {![file exists $path]} {
        return {}
    }
    set source [open $path]
    set names [lsearch -all -inline -not [split [read $source] \n] {}]
    close $source
    return $names
}

if {$step eq "route"} {
    # a scratch session: every other wired net becomes special, with its shapes as special wires, so that
    # the router treats it as fixed metal and cannot move it; only the touched nets are routed here, and
    # their wiring is spliced into the patched DEF afterwards
    set record [load_record patch.record]
    read_def [need_file $results/patched.def]
    read_constraints
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

    set touched [dict create]
    foreach name [dict get $record touched] {
        dict set touched $name 1
    }
    # held nets that an earlier pass left too close to a touched net are routed with the touched nets
    set neighbours [read_neighbours $results/neighbours.txt]
    foreach name $neighbours {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            error "spare_eco.tcl: neighbour net $name is not a signal net of the patched layout"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched $name 1
    }
    set held 0
    set shapes 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts "spare_eco.tcl: $held nets held as special wiring ($shapes shapes)"

    # layer ranges of the touched nets, as the base layout had them
    set ranges [dict create]
    set source [open [need_file $base/6_final.ranges]]
    foreach line [split [read $source] \n] {
        lassign [split $line \t] name layers
        if {$name ne "" && [dict exists $touched $name]} {
            dict lappend ranges $layers $name
        }
    }
    close $source
    dict for {layers names} $ranges {
        give_layer_range $names $layers
    }

    # the router's markers, and the nets named beside them
    proc route_markers {path} {
        set markers 0
        set names {}
        set report [open [need_file $path]]
        foreach line [split [read $report] \n] {
            if {[regexp {^violation type:} $line]} {
                incr markers
            } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
                foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
                    lappend names $name
                }
            }
        }
        close $report
        return [list $markers [lsort -unique $names]]
    }

    global_route -congestion_report_file $results/spare_route.congestion.rpt
    detailed_route -output_drc $results/spare_route.drc.rpt -droute_end_iter $ROUTE_ITERATIONS -bridge_antennas
    # where the iterations end with markers, a further call goes on from the wires it left
    for {set call 2} {$call <= 2 && [lindex [route_markers $results/spare_route.drc.rpt] 0] > 0} {incr call} {
        puts "spare_eco.tcl: [lindex [route_markers $results/spare_route.drc.rpt] 0] router markers; detailed routing again"
        detailed_route -output_drc $results/spare_route.drc.rpt -droute_end_iter $ROUTE_ITERATIONS -bridge_antennas
    }
    write_def $results/scratch.def

    # markers left: the held nets named by a marker or with a shape within 0.3 um of one join the routed
    # nets in the next pass, so that the router has room to move them (held wiring is fixed to it, and it
    # keeps special wiring by the spacing of special nets, not by the end-of-line rules of signal wires)
    lassign [route_markers $results/spare_route.drc.rpt] markers names
    set more {}
    if {$markers > 0} {
        set windows {}
        set report [open $results/spare_route.drc.rpt]
        foreach line [split [read $report] \n] {
            if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
                lappend windows [list [um [expr {$x0 - 0.3}]] [um [expr {$y0 - 0.3}]] [um [expr {$x1 + 0.3}]] [um [expr {$y1 + 0.3}]]]
            }
        }
        close $report
        foreach net [$block getNets] {
            set name [$net getName]
            if {[$net getSigType] ne "SIGNAL" || [dict exists $touched $name] || ![$net isSpecial]} continue
            set near [expr {$name in $names}]
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    foreach window $windows {
                        lassign $window wx0 wy0 wx1 wy1
                        if {[$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1} {
                            set near 1
                            break
                        }
                    }
                    if {$near} break
                }
                if {$near} break
            }
            if {$near} {
                lappend more $name
            }
        }
    }
    set out [open $results/neighbours.txt w]
    puts -nonewline $out [join [lmap name [concat $neighbours $more] {string cat $name \n}] ""]
    close $out
    set out [open $results/spare_route.markers w]
    puts $out "$markers [llength $more]"
    close $out
    puts "spare_eco.tcl: $markers router markers; [llength $more] held nets at them join the routed nets"
    exit
}

if {$step eq "finish"} {
    set record [load_record patch.record]
    read_def [need_file $results/spliced.def]
    read_constraints
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
    read_layer_ranges [need_file $base/6_final.ranges]

    # a DEF holds no dont_touch: the spares and their tie nets get it again, used or not
    set prefix [dict get [read_json [file join $block_dir spares.json]] prefix]
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}_\\d+_\\d+_" [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[regexp "^${prefix}_\\d+_\\d+_lo\$" [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    save_stage eco 1

    # timing on extracted parasitics, as the flow's stages report it
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
    write_spef $results/eco.spef
    read_spef -corner slow $results/eco.spef
    read_spef -corner fast $results/eco.spef
    report_stage eco 0

    set through [get_nets [lmap name [dict get $record patch_nets] {string map {[ \\[ ] \\]} $name}]]
    set slack [dict create]
    foreach {check corner} {max slow min fast} {
        set paths [find_timing_paths -through $through -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "spare_eco.tcl: no $check path at the $corner corner through the patch's nets"
        }
        dict set slack $check [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        report_checks -through $through -path_delay $check -corner $corner -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 > $results/eco.patch_$check.rpt
    }

    set by_type [dict create]
    foreach entry [dict get $record used] {
        lassign $entry name type instance gap
        dict lappend by_type $type $instance
    }
    set types [join [lmap {type names} $by_type {string cat [json_string $type] ": " [json_list $names]}] {, }]
    set instances [join [lmap entry [dict get $record used] {
        lassign $entry name type instance gap
        format {{"cell": %s, "type": %s, "instance": %s, "distance_um": %s}} [json_string $name] [json_string $type] [json_string $instance] $gap
    }] {, }]
    set wire_after [wire_total $block]
    set out [open $results/eco.figures.json w]
    puts $out "{"
    puts $out "  \"change\": [json_string [dict get $record change]],"
    puts $out "  \"spares_used\": {\"count\": [llength [dict get $record used]], \"by_type\": {$types}, \"cells\": \[$instances\]},"
    set rerouted [lsort -unique [concat [dict get $record touched] [read_neighbours $results/neighbours.txt]]]
    puts $out "  \"nets_rerouted\": {\"count\": [llength $rerouted], \"names\": [json_list $rerouted]},"
    puts $out "  \"neighbours_rerouted\": [json_list [read_neighbours $results/neighbours.txt]],"
    puts $out "  \"wire_before_um\": [format %.3f [dict get $record wire_before]],"
    puts $out "  \"wire_after_um\": [format %.3f $wire_after],"
    puts $out "  \"wire_added_um\": [format %.3f [expr {$wire_after - [dict get $record wire_before]}]],"
    puts $out "  \"patch_nets\": [json_list [dict get $record patch_nets]],"
    puts $out "  \"setup_slack_ss_ps\": [dict get $slack max],"
    puts $out "  \"hold_slack_ff_ps\": [dict get $slack min]"
    puts $out "}"
    close $out
    exit
}

error "spare_eco.tcl: ECO_STEP is $step, not timing, patch, route or finish"
