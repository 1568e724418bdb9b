set both_corners 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

read_db [need_file $results/placed.odb]
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set_dont_use $HOLD_BUFFERS

# the memories' clock pins are left off the tree builder, which would give them a macro tree of their own
# and clock them early against their flops; they join the register tree once it is built
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend memory_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}

set clock_cells {}
set clock_list [open $tech/cells_clock.txt]
foreach line [split [read $clock_list] \n] {
    if {[regexp {^(BUF|INV)\S+$} $line]} {
        lappend clock_cells $line
    }
}
close $clock_list

clock_tree_synthesis -buf_list $clock_cells -root_buf $CLOCK_ROOT_BUFFER \
    -max_skew $CLOCK_MAX_SKEW -max_sink_slew $CLOCK_MAX_SINK_SLEW

# each memory clock pin takes the leaf net of the ungated register tree whose driver lies nearest
proc leaf_nets {block} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$driver eq "" || $flops == 0} continue
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
        lappend leaves [list $net $driver]
    }
    return $leaves
}

proc ungated_clk {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $::MAIN_CLOCK}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set leaves {}
foreach leaf [leaf_nets $block] {
    if {[ungated_clk [lindex $leaf 0]]} {
        lappend leaves $leaf
    }
}
if {[llength $leaves] == 0} {
    error "cts.tcl: no leaf of the $MAIN_CLOCK tree found"
}
# each memory gets a buffer of its own beside its clock pins, fed from the net above the nearest leaf
# buffer, so that it sits one level down like a leaf and drives only its own short wire
set memory_buffers 0
set memory_pins [dict create]
foreach memory_clock $memory_clocks {
    lassign $memory_clock iterm net_name
    if {$net_name ne $MAIN_CLOCK} {
        error "cts.tcl: memory clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was on $net_name"
    }
    set memory [$iterm getInst]
    dict lappend memory_pins [$memory getName] $iterm
}
dict for {memory_name pins} $memory_pins {
    set memory [$block findInst $memory_name]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [[lindex $leaf 1] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $leaf 1]
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]

    set box [$memory getBBox]
    set step [um [expr {$MACRO_HALO + 0.5}]]
    set edges [list \
        [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $step}] $pin_y] \
        [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $step}] $pin_y] \
        [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $step}]] \
        [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] gap buffer_x buffer_y

    set buffer [odb::dbInst_create $block [$best getMaster] ${memory_name}_clock_buffer]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${memory_name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    incr memory_buffers
}
detailed_placement
puts "cts.tcl: [llength $memory_clocks] memory clock pins behind $memory_buffers buffers on the $MAIN_CLOCK tree"

# port budgets follow the tree, so the constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc [need_file [setting FLOW_SDC]]
estimate_parasitics -placement
repair_clock_tree -max_skew $CLOCK_MAX_SKEW

# the scan enable is freed for the repairs, so that its tree meets the slew limits and the scan inputs get hold
# repair; the constraints are read again before the stage's report
unset_case_analysis [get_ports $SCAN_ENABLE]
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN

# setup repair with the scan enable held low: no mode times a path into a scan enable pin, and left free
# those paths, hundreds of picoseconds short of a cycle, drew the repair away from the real worst paths
set_case_analysis 0 [get_ports $SCAN_ENABLE]
source [need_file [setting FLOW_SETUP_REPAIR]]
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN {*}$SETUP_REPAIR_OPTIONS
unset_case_analysis [get_ports $SCAN_ENABLE]
detailed_placement

# hold at both corners with the hold-buffer list only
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
estimate_parasitics -placement
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

# a hold buffer on a long wire can break the slew limit: the kit's lists come back for a last
# electrical repair
unset_dont_use [get_lib_cells {*/BUF* */INV* */HB*}]
source [need_file $tech/dont_use.tcl]
set_dont_use $HOLD_BUFFERS
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
detailed_placement
check_placement
global_connect

read_sdc [need_file [setting FLOW_SDC]]
estimate_parasitics -placement
report_stage cts $CTS_SETUP_MARGIN
save_stage cts 1
