add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails, M5 strap pairs at the setup's pitch and phase with a stack to every M8 strap they
# cross, and an M8 and M9 mesh whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $SUPPLY_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $m5_strap_layer -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [m5_strap_offset]
# the M8 phase gives each net straps over every memory of the south band and the region tables; at an
# offset of 2.7 um the VSS strap below the south band fell outside the register files' meshes, which were
# then fed from one VSS strap against two of VDD and dropped up to 14.5 mV on VSS against 9.6 on VDD.
# At a pitch of 21.6 um the last M9 pair stood 15 um short of the east region table, whose supply pin
# dropped 16.3 mV at 1.0 GHz, which scales with power past the 17.5 mV allowed at 1.1 GHz: both top layers have a
# pair every 10.8 um, which keeps the existing straps and adds one midway
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $TOP_STRAP_PITCH -offset $M8_OFFSET
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $TOP_STRAP_PITCH -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# the stacks' M6 and M7 landings follow the cut array, so four rows keep them under M6's width limit
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: each has a mesh of its own on M5 to M7, tied to its M4 supply pins and to the M8 straps above
# it, since a memory draws several milliamperes where a strap pair and its two stacks serve a few cells;
# the M7 straps stand between the channels, in die coordinates, so each memory gets its own offsets, which
# the grid generator counts from the memory's west edge to a strap's middle
set pair_middle [expr {$m5_strap_phase + ($m5_strap_width + $m5_strap_spacing) / 2}]
set memory_areas {}
set memory_m7 [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set area_left [expr {double([$box xMin]) / $dbu - $MEMORY_GRID_HALO_X}]
    lappend memory_areas [list [um $area_left] [expr {[$box yMin] - [um $MEMORY_GRID_HALO_Y]}] \
        [expr {[$box xMax] + [um $MEMORY_GRID_HALO_X]}] [expr {[$box yMax] + [um $MEMORY_GRID_HALO_Y]}]]

    set offsets {}
    foreach net {VDD VSS} shift [list [expr {-$MEMORY_M7_SHIFT}] $MEMORY_M7_SHIFT] {
        set left [expr {$pair_middle + $shift - $MEMORY_M7_WIDTH / 2}]
        set offset [expr {fmod($left + $MEMORY_M7_WIDTH / 2 - double([$box xMin]) / $dbu, $m5_strap_pitch)}]
        if {$offset < 0} {
            set offset [expr {$offset + $m5_strap_pitch}]
        }
        lappend offsets $net [format %.3f $offset]
        dict set memory_m7 $name $net [format %.3f [expr {fmod($left, $m5_strap_pitch)}]]
    }

    define_pdn_grid -name $name -voltage_domains CORE -macro -instances $name \
        -halo [list $MEMORY_GRID_HALO_X $MEMORY_GRID_HALO_Y $MEMORY_GRID_HALO_X $MEMORY_GRID_HALO_Y]
    add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
    add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
    foreach {net offset} $offsets {
        add_pdn_stripe -grid $name -layer M7 -nets $net -width $MEMORY_M7_WIDTH -pitch $m5_strap_pitch \
            -offset $offset
    }
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch 0.078
}
pdngen

# every memory has M7 straps of both nets where the channels leave room, at the phase it was given
set faults 0
dict for {name nets} $memory_m7 {
    set box [[$block findInst $name] getBBox]
    dict for {net phase} $nets {
        set found 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7" || [$wire getDX] != [um $MEMORY_M7_WIDTH]} continue
                if {[$wire xMax] < [$box xMin] || [$wire xMin] > [$box xMax]} continue
                if {[$wire yMax] < [$box yMin] || [$wire yMin] > [$box yMax]} continue
                set left [expr {fmod(double([$wire xMin]) / $dbu, $m5_strap_pitch)}]
                if {abs($left - $phase) > 0.002 && abs(abs($left - $phase) - $m5_strap_pitch) > 0.002} {
                    puts "grid.tcl: $net M7 strap of $name at [expr {double([$wire xMin]) / $dbu}] um, phase $left, not $phase"
                    incr faults
                }
                incr found
            }
        }
        if {$found == 0} {
            puts "grid.tcl: $name has no $net M7 strap"
            incr faults
        }
    }
}
if {$faults} {
    error "grid.tcl: $faults memory M7 strap faults"
}
# the grid generator moves a core strap that a memory's mesh displaces to beside that mesh, so the check
# leaves out half a strap pitch around each mesh
set margin [um [expr {$m5_strap_pitch / 2}]]
m7_check_straps [lmap area $memory_areas {
    lassign $area x_min y_min x_max y_max
    list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]
}]
