add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

proc define_grid {feeds} {
    pdngen -reset
    set_voltage_domain -name CORE -power VDD -ground VSS

    # standard cells: rails, M5 straps, M8 and M9 mesh with the block's pins on M9; the M7 band
    # blockages keep the M5 to M8 stacks out of the bands
    define_pdn_grid -name core -voltage_domains CORE -pins $::SUPPLY_PIN_LAYER
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # M6 feeds for the M5 straps inside the bands, between the M8 straps
    if {$feeds} {
        add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 9.5
        add_pdn_connect -grid core -layers {M5 M6}
    }

    # memories: their M4 supply pins meet the M5 straps
    define_pdn_grid -name memories -voltage_domains CORE -macro -orient $::MACRO_ORIENTATIONS \
        -halo [lrepeat 4 $::MACRO_HALO] -default
    add_pdn_connect -grid memories -layers {M4 M5}
}

# a first grid without feeds shows where the M8 straps lie; its band straps are not fed yet (PDN-0178)
define_grid 0
suppress_message PDN 178
pdngen -dont_add_pins
unsuppress_message PDN 178
set rows {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend rows [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set rows [lsort -integer -index 0 -unique $rows]
pdngen -ripup

# M6 is held off the middle between the M8 straps while the grid is drawn again, so the feeds stop
# just outside the bands and the M5 to M8 stacks keep their M6 landing
set feed_reach 10.8
set feed_left [um [expr {[lindex $bands 0 1] + $feed_reach}]]
set feed_right [um [expr {[lindex $bands 1 0] - $feed_reach}]]
set clearance [um 0.5]
set holds {}
set below 0
foreach row [concat $rows [list [list [um $die_height] [um $die_height]]]] {
    lassign $row bottom top
    if {$bottom - $clearance > $below} {
        lappend holds [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
            $feed_left $below $feed_right [expr {$bottom - $clearance}]]
    }
    set below [expr {$top + $clearance}]
}
define_grid 1
pdngen
foreach hold $holds {
    odb::dbObstruction_destroy $hold
}
