# Spare cells for metal-only changes: groups on a grid over the standard-cell rows, each group a mix of
# gates and a scan flop with every input on the group's tie-low net and every output open. The plan
# (Layout, Spare cells) gives the mix, the pitch, the clearance from the macros and the reach.
proc read_spare_plan {path} {
    # the router's Tcl has no JSON package: the plan comes over as a Tcl dictionary
    set plan [exec python3 -c {
import json, sys
plan = json.load(open(sys.argv[1]))
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return str(value)
print(tcl(plan)[1:-1])
} [need_file $path]]
    foreach key {prefix pitch_um clearance_um move_um reach_um tie mix} {
        if {![dict exists $plan $key]} {
            error "spares.tcl: the plan $path has no $key"
        }
    }
    return $plan
}

# a point is free when it lies in the core and outside every macro grown by the clearance
proc spare_point_free {x y boxes core} {
    lassign $core cx0 cy0 cx1 cy1
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
        return 0
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# the group points: the grid centred on the core; a point on a macro moves to the nearest free place
# just outside a grown macro edge, or is dropped if that lies further than move_um
proc spare_points {plan} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area [$block getCoreArea]
    set core [list [expr {[$area xMin] / double($dbu)}] [expr {[$area yMin] / double($dbu)}] \
        [expr {[$area xMax] / double($dbu)}] [expr {[$area yMax] / double($dbu)}]]
    lassign $core cx0 cy0 cx1 cy1
    set clearance [dict get $plan clearance_um]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box yMin] / double($dbu) - $clearance}] \
                [expr {[$box xMax] / double($dbu) + $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
        }
    }
    lassign [dict get $plan pitch_um] px py
    set columns [expr {int(floor(($cx1 - $cx0) / $px)) + 1}]
    set lines [expr {int(floor(($cy1 - $cy0) / $py)) + 1}]
    set ox [expr {$cx0 + (($cx1 - $cx0) - ($columns - 1) * $px) / 2.0}]
    set oy [expr {$cy0 + (($cy1 - $cy0) - ($lines - 1) * $py) / 2.0}]
    set points {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $lines} {incr j} {
            set x [expr {$ox + $i * $px}]
            set y [expr {$oy + $j * $py}]
            if {[spare_point_free $x $y $boxes $core]} {
                lappend points [list $i $j $x $y]
                continue
            }
            set best {}
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                foreach {cx cy} [list [expr {$x0 - 0.1}] $y [expr {$x1 + 0.1}] $y $x [expr {$y0 - 0.1}] $x [expr {$y1 + 0.1}]] {
                    if {[spare_point_free $cx $cy $boxes $core]} {
                        set candidate [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy]
                        if {$best eq {} || [lindex $candidate 0] < [lindex $best 0] ||
                            ([lindex $candidate 0] == [lindex $best 0] && ([lindex $candidate 1] < [lindex $best 1] ||
                            ([lindex $candidate 1] == [lindex $best 1] && [lindex $candidate 2] < [lindex $best 2])))} {
                            set best $candidate
                        }
                    }
                }
            }
            if {$best ne {} && [lindex $best 0] <= [dict get $plan move_um]} {
                lappend points [list $i $j [lindex $best 1] [lindex $best 2]]
            }
        }
    }
    return $points
}

# creates the groups at their points, ties their inputs and keeps them from the repairs; the detailed
# placement that follows gives them legal sites
proc place_spares {plan} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set prefix [dict get $plan prefix]
    set tie_master [$db findMaster [dict get $plan tie]]
    if {$tie_master eq "NULL"} {
        error "spares.tcl: no tie cell [dict get $plan tie]"
    }
    set tie_pin [lindex [lmap term [$tie_master getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} { set term } else { continue }
    }] 0]
    set masters {}
    foreach entry [dict get $plan mix] {
        set master [$db findMaster [dict get $entry cell]]
        if {$master eq "NULL"} {
            error "spares.tcl: no cell [dict get $entry cell]"
        }
        for {set n 0} {$n < [dict get $entry count]} {incr n} {
            lappend masters $master
        }
    }
    set groups 0
    set cells 0
    set area 0.0
    foreach point [spare_points $plan] {
        lassign $point i j x y
        set group [format "%s_%02d_%02d" $prefix $i $j]
        set tie [odb::dbInst_create $block $tie_master ${group}_tie]
        set net [odb::dbNet_create $block ${group}_lo]
        [$tie findITerm [$tie_pin getName]] connect $net
        set at [expr {$x - 2.7}]
        set members [list $tie]
        foreach master $masters {
            set inst [odb::dbInst_create $block $master ${group}_[llength $members]]
            lappend members $inst
            foreach iterm [$inst getITerms] {
                set term [$iterm getMTerm]
                if {[$term getSigType] in {SIGNAL CLOCK} && [$term getIoType] eq "INPUT"} {
                    $iterm connect $net
                }
            }
        }
        foreach inst $members {
            set master [$inst getMaster]
            $inst setLocation [expr {round($at * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            set at [expr {$at + [$master getWidth] / double($dbu)}]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
            set_dont_touch $inst
            incr cells
        }
        set_dont_touch $net
        incr groups
    }
    puts "spares.tcl: $groups groups, $cells cells (ties included), [format %.1f $area] um2"
}
