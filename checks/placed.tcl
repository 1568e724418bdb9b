package require json
set checks_dir [file dirname [file normalize [info script]]]

set failures {}
set passes {}

proc tie_driven {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc spare_flop {inst} {
    if {![string match SDFH* [[$inst getMaster] getName]]} { return 0 }
    return [expr {[tie_driven [$inst findITerm SI]] && [tie_driven [$inst findITerm CLK]]}]
}

proc spare_clock_pin {name} {
    if {![regexp {^(.*)/CLK$} $name -> inst_name]} { return 0 }
    set inst [[ord::get_db_block] findInst $inst_name]
    return [expr {$inst ne "NULL" && [spare_flop $inst]}]
}

proc fail {topic message} {
    lappend ::failures "$topic: $message"
    puts "FAIL $topic: $message"
}

proc judge {topic count what} {
    if {$count} {
        fail $topic "$count $what"
    } else {
        lappend ::passes $topic
        puts "PASS $topic"
    }
}

proc input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc readable {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

proc um {dbu_value} {
    expr {double($dbu_value) / $::dbu}
}

proc layer_names {range} {
    if {![regexp {^M(\d)-M(\d)$} $range -> low high]} {
        error "layer range $range is not of the form Mx-My"
    }
    set names {}
    for {set level $low} {$level <= $high} {incr level} {
        lappend names M$level
    }
    return $names
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc near {a b {tolerance 0.01}} {
    expr {abs($a - $b) <= $tolerance}
}

# the port that drives the net through buffers and an even number of inverters
proc source_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [expr {$inverted ? "" : [[lindex $bterms 0] getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^INV} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# the clock gate that drives the clock pin through buffers and inverters
proc clock_gate_of {iterm} {
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return $inst
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc check_design {} {
    source [readable [file join [input FLOW_BLOCK_DIR] settings.tcl]]
    set sdc [readable [input CHECK_SDC]]
    set def [readable [input CHECK_DEF]]
    set figures [dict create {*}[read [open [readable [input CHECK_FIGURES]]]]]
    set tech_file [readable [file join [input FLOW_TECH] tech.json]]
    set tech [json::json2dict [read [open $tech_file]]]
    foreach lef [input FLOW_LEF] {
        read_lef [readable $lef]
    }
    # the kit's Liberty has timing groups on output ports, which OpenSTA passes over with a warning each
    suppress_message STA 1212
    foreach liberty [input FLOW_LIBERTY] {
        read_liberty [readable $liberty]
    }
    read_def $def

    set block [ord::get_db_block]
    set ::dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set core_left [um [$core xMin]]
    set core_right [um [$core xMax]]
    set core_bottom [um [$core yMin]]
    set core_top [um [$core yMax]]
    set core_width [expr {$core_right - $core_left}]
    set core_height [expr {$core_top - $core_bottom}]

    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } else {
            lappend cells $inst
        }
    }

    # outline and utilization
    set count 0
    if {![near $core_width [dict get $figures core_width_um]] || ![near $core_height [dict get $figures core_height_um]]} {
        puts "  core $core_width x $core_height um, floorplan figures [dict get $figures core_width_um] x [dict get $figures core_height_um]"
        incr count
    }
    set start [expr {([dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]) / ($core_width * $core_height)}]
    if {abs($start - $UTILIZATION) > 0.005} {
        puts "  starting utilization [format %.4f $start], target $UTILIZATION"
        incr count
    }
    set ratio [expr {$core_width / $core_height}]
    if {abs($ratio - $ASPECT_RATIO) > 0.02 * $ASPECT_RATIO} {
        puts "  core aspect ratio [format %.3f $ratio], target $ASPECT_RATIO with the long edges north and south"
        incr count
    }
    set macro_area 0.0
    foreach inst $macros {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {![near $macro_area [dict get $figures macro_area_um2] 0.1]} {
        puts "  macro area $macro_area um2 against [dict get $figures macro_area_um2] in the floorplan figures"
        incr count
    }
    set placed_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    puts "  starting utilization [format %.4f $start], placed [format %.4f [expr {($placed_area + $macro_area) / ($core_width * $core_height)}]]"
    judge outline $count "outline or utilization faults"

    # macros: orientation, legal place and position class
    set count 0
    set boxes {}
    set column {}
    set band {}
    foreach inst $macros {
        set name [$inst getName]
        set box [box_of [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        set orientation [$inst getOrient]
        if {$orientation ni $MACRO_ORIENTATIONS} {
            puts "  $name is in orientation $orientation"
            incr count
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "  $name is [$inst getPlacementStatus], not fixed"
            incr count
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            puts "  $name leaves the core"
            incr count
        }
        foreach {other other_box} $boxes {
            if {[overlaps $box $other_box]} {
                puts "  $name overlaps $other"
                incr count
            }
        }
        lappend boxes $name $box
        set master [[$inst getMaster] getName]
        set left [um $x0]
        set right [um $x1]
        set bottom [um $y0]
        set top [um $y1]
        set middle [expr {($left + $right) / 2 - $core_left}]
        if {[regexp {^u_map([01])} $name -> port]} {
            set edge_ok [expr {$port == 0 ? [near $left $core_left 0.1] : [near $right $core_right 0.1]}]
            set facing [expr {$port == 0 ? "MY" : "R0"}]
            if {!$edge_ok || $orientation ne $facing} {
                puts "  $name is not against the [expr {$port ? "east" : "west"} ] edge in $facing"
                incr count
            }
            if {$master eq "fakeram7_64x256"} {
                dict set column $port hash_bottom $bottom
                if {![near $top $core_top 2.2] || ($bottom + $top) / 2 < $core_bottom + $core_height / 2} {
                    puts "  $name does not stand at the top of the north half"
                    incr count
                }
            } elseif {$master eq "fakeram7_256x32"} {
                dict set column $port region_top $top
            } else {
                puts "  $name is a $master"
                incr count
            }
        } elseif {$master eq "fakeregfile_128x64"} {
            if {![near $bottom [expr {$core_bottom + $SOUTH_CHANNEL}] 2.2]} {
                puts "  $name is not in the south band"
                incr count
            }
            if {[regexp {u_queue([0-3])} $name -> queue]} {
                dict lappend band [expr {$queue < 2 ? "west" : "east"}] $middle
            } elseif {[regexp {u_copier.*u_buffer} $name]} {
                dict lappend band middle $middle
            } else {
                puts "  $name is neither a queue nor a copy buffer"
                incr count
            }
        } else {
            puts "  $name is an unexpected macro $master"
            incr count
        }
    }
    foreach port {0 1} {
        if {![dict exists $column $port hash_bottom] || ![dict exists $column $port region_top] ||
            [dict get $column $port region_top] > [dict get $column $port hash_bottom]} {
            puts "  port $port: the region table does not stand below the hash table"
            incr count
        }
    }
    foreach part {west middle east} {
        if {![dict exists $band $part]} {
            dict set band $part {}
        }
    }
    set west [dict get $band west]
    set middle [dict get $band middle]
    set east [dict get $band east]
    if {[llength $west] != 2 || [llength $middle] != 4 || [llength $east] != 2 ||
        [tcl::mathfunc::max {*}$west] >= [tcl::mathfunc::min {*}$middle] ||
        [tcl::mathfunc::min {*}$east] <= [tcl::mathfunc::max {*}$middle] ||
        [tcl::mathfunc::max {*}$west] > $core_width / 2 || [tcl::mathfunc::min {*}$east] < $core_width / 2 ||
        abs([tcl::mathop::+ {*}$middle] / 4.0 - $core_width / 2) > 0.05 * $core_width} {
        puts "  south band: queues west $west, copy buffers $middle, queues east $east (um from the core's west edge)"
        incr count
    }
    if {[llength $macros] != 12} {
        puts "  [llength $macros] macros, 12 expected"
        incr count
    }
    judge macros $count "macro placement faults"

    # keep-outs around the macros
    set count 0
    set keepouts {}
    set halo [expr {round($MACRO_HALO * $::dbu)}]
    foreach inst $macros {
        set box [$inst getHalo]
        if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
            puts "  [$inst getName] has no halo of $MACRO_HALO um"
            incr count
        }
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
    set inside 0
    foreach inst $cells {
        set box [box_of [$inst getBBox]]
        foreach keepout $keepouts {
            if {[overlaps $box $keepout]} {
                incr inside
                break
            }
        }
    }
    if {$inside} {
        puts "  $inside cells inside macro keep-outs"
    }
    judge keep-outs [expr {$count + $inside}] "keep-out faults"

    # M7 channels, by the reservation check that also reads the routed layout
    set status [catch {exec python3 [file join $::checks_dir channels.py] --def $def --tech $tech_file \
        --lef {*}[input FLOW_LEF] 2>@1} output]
    foreach line [split $output \n] {
        puts "  $line"
    }
    judge channels $status "channel check exit"

    # pins: sides and layers
    set count 0
    set pin_low [expr {$core_left + $core_width * (1 - $PIN_SHARE) / 2}]
    set pin_high [expr {$core_right - $core_width * (1 - $PIN_SHARE) / 2}]
    set sides {
        north {req* ring_* clk rst_n}
        south {cmd* credit_return* completion* copy_rd_* copy_wr_*}
        west {scan_en scan_in*}
        east {scan_out*}
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $SUPPLY_PIN_LAYER} {
                        puts "  supply pin $name on [[$box getTechLayer] getName]"
                        incr count
                    }
                }
            }
            continue
        }
        set side ""
        dict for {edge patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set side $edge }
            }
        }
        set pins [$bterm getBPins]
        if {$side eq "" || ![llength $pins]} {
            puts "  $name has no side or no pin"
            incr count
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set at [switch $side {
                    north { expr {[$box yMax] == [$die yMax]} }
                    south { expr {[$box yMin] == [$die yMin]} }
                    west { expr {[$box xMin] == [$die xMin]} }
                    east { expr {[$box xMax] == [$die xMax]} }
                }]
                if {$side in {north south}} {
                    set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                    set layer_ok [expr {$layer in $PIN_LAYERS_NORTH_SOUTH && $along >= $pin_low && $along <= $pin_high}]
                } else {
                    set layer_ok [expr {$layer in $PIN_LAYERS_SIDES}]
                }
                if {!$at || !$layer_ok} {
                    puts "  $name on $layer at [box_of $box], expected on the $side edge"
                    incr count
                }
            }
        }
    }
    judge pins $count "pin faults"

    # routing layers: signals on M1 to M7, supply alone above
    set count 0
    foreach range [list $SIGNAL_LAYERS $CLOCK_LAYERS] {
        foreach layer [layer_names $range] {
            if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
                puts "  routing range $range reaches $layer"
                incr count
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
            puts "  [$net getName] has special wires"
            incr count
        }
    }
    judge layers $count "layer faults"

    # scan flops; a spare flop (Layout, Spare cells) has its scan input and its clock on tie cells and
    # stays off the chains, counted apart
    set count 0
    set scan 0
    set spares 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[spare_flop $inst]} {
            incr spares
        } elseif {[regexp {^SDFH} $master]} {
            incr scan
            if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en" || [[$inst findITerm SI] getNet] eq "NULL"} {
                puts "  [$inst getName]: SE is not on scan_en or SI is open"
                incr count
            }
        } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
            puts "  [$inst getName] is a $master, not a scan flop"
            incr count
        } elseif {[regexp {^ICG} $master]} {
            if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
                puts "  clock gate [$inst getName] does not open on scan_en"
                incr count
            }
        }
    }
    puts "  $scan scan flops, $spares spare flops apart"
    if {!$scan} {
        incr count
    }
    judge scan $count "scan faults"

    # threshold flavours
    set slvt 0
    set logic 0
    foreach inst $cells {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        incr logic
        if {[string match *[dict get $tech slvt_suffix] [[$inst getMaster] getName]]} { incr slvt }
    }
    set share [expr {double($slvt) / $logic}]
    puts "  SLVT [format %.3f $share] of $logic cells, limit [dict get $tech slvt_max_fraction]"
    judge slvt [expr {$share > [dict get $tech slvt_max_fraction]}] "share of SLVT cells over the limit"

    # supply
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                incr count
            }
        }
    }
    foreach net {VDD VSS} {
        tee -variable grid_log -quiet [list check_power_grid -net $net]
        if {![string match "*All shapes on net $net are connected*" $grid_log] || [regexp {WARNING|ERROR|Unconnected} $grid_log]} {
            puts "  $net: [string range $grid_log 0 400]"
            incr count
        }
    }
    judge supply $count "supply faults"

    # legal placement
    set placement_ok [expr {![catch {tee -variable placement_log -quiet {check_placement -verbose}}]}]
    if {!$placement_ok} {
        puts "  [string range $placement_log 0 600]"
    }
    judge placement [expr {!$placement_ok}] "placement faults"

    # constraints: every name matches and every endpoint is constrained
    tee -variable sdc_log -quiet [list read_sdc $sdc]
    set lines [regexp -all -inline -line {^.*(WARNING|Warning|ERROR|Error).*$} $sdc_log]
    set names [expr {[llength $lines] / 2}]
    foreach {line kind} $lines { puts "  $line" }
    judge "constraint names" $names "messages while reading [file tail $sdc]"

    tee -variable setup_log -quiet {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
        -no_clock -loops -generated_clocks}
    # the unclocked pins of spare flops, whose clocks are tied, are no warning; any other pin is
    set lines {}
    set listed {}
    set spare_clocks 0
    foreach line [concat [split $setup_log "\n"] [list "Warning: end"]] {
        if {[regexp {^Warning} $line]} {
            if {[info exists warning] && !($listed ne "" && [regexp {unclocked register/latch pins} $warning] &&
                    [llength [lmap pin $listed { if {[spare_clock_pin $pin]} continue; set pin }]] == 0)} {
                lappend lines $warning
            } elseif {[info exists warning]} {
                incr spare_clocks [llength $listed]
            }
            set warning $line
            set listed {}
        } elseif {[info exists warning] && [string trim $line] ne ""} {
            lappend listed [string trim $line]
        }
    }
    foreach line $lines { puts "  $line" }
    if {$spare_clocks} {
        puts "  note: $spare_clocks clock pins of spare flops are tied and unclocked"
    }

    proc held_open {clock_pin} {
        set gate [clock_gate_of $clock_pin]
        return [expr {$gate ne "" && [sta::pin_sim_logic_value [get_pins "[$gate getName]/SE"]] eq "1"}]
    }
    proc chain_source {scan_pin} {
        set net [$scan_pin getNet]
        if {$net eq "NULL"} { return "" }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
        return ""
    }

    # registers behind a clock gate whose SE is held at 1 are untimed by OpenSTA, which passes no edge
    # through such a gate; they are counted apart, as sign-off times them
    tee -variable open_log -quiet {check_setup -verbose -unconstrained_endpoints}
    set open 0
    set gated 0
    foreach line [lrange [split $open_log "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        set held 0
        if {$pin ne ""} {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[held_open [$inst findITerm CLK]]} {
                set held 1
            }

            # a scan input launched by the previous flop of its chain, when that flop is behind such a gate
            if {!$held && [string match */SI $name]} {
                set source [chain_source [$inst findITerm SI]]
                if {$source ne "" && [held_open [$source findITerm CLK]]} {
                    set held 1
                }
            }
        }
        if {$held} {
            incr gated
        } else {
            incr open
            if {$open <= 20} { puts "  unconstrained: $name" }
        }
    }
    if {$gated} {
        puts "  note: $gated endpoints behind clock gates held open by scan_en are untimed here and left to sign-off"
    }
    judge "constraint coverage" [expr {[llength $lines] + $open}] "check_setup warnings and unconstrained endpoints with [file tail $sdc]"
}

if {[catch check_design message]} {
    puts "FAIL check: $message"
    exit 2
}
puts "[llength $::passes] passed, [llength $::failures] failed"
exit [expr {[llength $::failures] ? 1 : 0}]
