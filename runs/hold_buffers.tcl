# hold buffers of a layout by the kind of path they sit on (make hold-buffers)

proc fail {message} {
    puts "FAIL hold_buffers: $message"
    exit 1
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc read_cells {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set text [open $path]
    set cells {}
    foreach line [split [read $text] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend cells $line
    }
    close $text
    if {![llength $cells]} {
        fail "$path lists no cell"
    }
    return $cells
}

set database [need_env HOLD_ODB]
set tech [need_env HOLD_TECH]
set output [need_env HOLD_OUT]
if {![file readable $database]} {
    fail "cannot read $database"
}

# the cell check counts a master on both lists as production, so the same is done here
set production [read_cells $tech/cells_production.txt]
set hold_masters {}
set shared_masters {}
foreach cell [read_cells $tech/cells_hold.txt] {
    if {$cell in $production} {
        lappend shared_masters $cell
    } else {
        lappend hold_masters $cell
    }
}

set start [clock milliseconds]
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}

# master roles
array set role {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[$master isBlock]} {
            set role($name) memory
        } elseif {[regexp {^(DFF|SDF)} $name]} {
            set role($name) register
        } elseif {[regexp {^(DHL|DLL)} $name]} {
            set role($name) latch
        } elseif {[regexp {^ICG} $name]} {
            set role($name) clock_gate
        } elseif {[regexp {^TIE} $name]} {
            set role($name) tie
        } elseif {[regexp {^(BUF|HB)} $name]} {
            set role($name) buffer
        } else {
            set role($name) logic
        }
    }
}

# unit of a pin or port: the first part of a hierarchical instance name; synthesized gates and ports are top
proc unit_of {pin} {
    set slash [string last / $pin]
    if {$slash < 0} {
        return top
    }
    set inst [string range $pin 0 [expr {$slash - 1}]]
    if {[regexp {^([^.]+)\.} $inst -> unit]} {
        return $unit
    }
    return top
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_hold {inst} {
    return [expr {[[$inst getMaster] getName] in $::hold_masters}]
}

proc role_of {inst} {
    return $::role([[$inst getMaster] getName])
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return ""
    }
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [signal_net $iterm]
        }
    }
    return ""
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set net [signal_net $iterm]
        if {$net ne ""} {
            lappend nets $net
        }
    }
    return $nets
}

# driver of a net: {pin class} with the class register, port, memory, latch, clock_gate, tie, logic or buffer
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list [$bterm getName] port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [list [pin_name $iterm] [role_of [$iterm getInst]] $iterm]
        }
    }
    return [list "" undriven ""]
}

# class of a load pin
proc load_class {iterm} {
    set pin [[$iterm getMTerm] getName]
    switch [role_of [$iterm getInst]] {
        register {
            switch $pin {
                SI { return SI }
                D { return D }
                SE { return SE }
                CLK { return clock }
                default { return register_other }
            }
        }
        memory { return memory }
        clock_gate { return [expr {$pin eq "CLK" ? "clock" : "clock_gate_enable"}] }
        latch { return latch }
        buffer { return buffer }
        default { return logic }
    }
}

# loads of a net through buffers: list of {pin class hold_count}; output ports have the class port
proc loads_through_buffers {net {holds 0}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list [$bterm getName] port $holds]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set class [load_class $iterm]
        if {$class eq "buffer"} {
            set inst [$iterm getInst]
            set next [output_net $inst]
            if {$next ne ""} {
                lappend loads {*}[loads_through_buffers $next [expr {$holds + [is_hold $inst]}]]
            }
        } else {
            lappend loads [list [pin_name $iterm] $class $holds]
        }
    }
    return $loads
}

# driver of a net behind buffers: {pin class object buffer_instances}
proc driver_through_buffers {net} {
    set passed {}
    while 1 {
        lassign [driver_of $net] pin class object
        if {$class ne "buffer"} {
            return [list $pin $class $object $passed]
        }
        set inst [$object getInst]
        lappend passed $inst
        set net [lindex [input_nets $inst] 0]
        if {$net eq ""} {
            return [list $pin undriven "" $passed]
        }
    }
}

# launch points behind a net through logic, bounded; classes register, port, memory, latch, clock_gate, tie
set cone_limit 4000
proc startpoints {net} {
    set seen [dict create [$net getName] 1]
    set pending [list $net]
    set starts [dict create]
    set visits 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lassign [driver_of $net] pin class object
        if {$class in {logic buffer}} {
            if {[incr visits] > $::cone_limit} {
                dict set starts truncated 1
                break
            }
            foreach next [input_nets [$object getInst]] {
                if {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend pending $next
                }
            }
        } else {
            dict set starts $class 1
            if {$class eq "port"} {
                lappend ::start_ports $pin
            }
        }
    }
    return [lsort [dict keys $starts]]
}

# capture points ahead of a net through logic, bounded
proc endpoints {net} {
    set seen [dict create [$net getName] 1]
    set pending [list $net]
    set ends [dict create]
    set visits 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set ends port 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set class [load_class $iterm]
            if {$class ni {logic buffer}} {
                dict set ends $class 1
                lappend ::end_pins [pin_name $iterm]
                continue
            }
            if {[incr visits] > $::cone_limit} {
                dict set ends truncated 1
                break
            }
            set next [output_net [$iterm getInst]]
            if {$next ne "" && ![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend pending $next
            }
        }
    }
    return [lsort [dict keys $ends]]
}

proc launch_kind {starts} {
    set register [expr {"register" in $starts || "latch" in $starts}]
    set port [expr {"port" in $starts}]
    if {$register && $port} {
        return "register and port"
    } elseif {$port} {
        return port
    } elseif {$register} {
        return register
    }
    return [expr {[llength $starts] ? [join $starts +] : "none"}]
}

# hold buffers of the block
set buffers {}
set shared_hold_named {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $hold_masters} {
        lappend buffers $inst
    } elseif {$master in $shared_masters && [string match hold* [$inst getName]]} {
        lappend shared_hold_named $inst
    }
}
set instances [llength $buffers]

# port buffers by the flow's names; hold repair may place hold buffers between the port and its buffer
proc is_port_buffer {name} {
    return [regexp {^(input\d+|output\d+|.*_port_buffer\d*)$} $name]
}

proc classify {inst} {
    set name [$inst getName]
    set input [lindex [input_nets $inst] 0]
    set output [output_net $inst]
    set ::end_pins {}
    set ::start_ports {}
    if {$input eq "" || $output eq ""} {
        return [list other top "" "" "unconnected"]
    }
    lassign [driver_through_buffers $input] driver driver_class driver_object
    set loads [loads_through_buffers $output]
    set classes [lsort -unique [lmap load $loads {lindex $load 1}]]
    set load_pins [lmap load $loads {lindex $load 0}]

    # port buffer: on the port net itself
    set port_buffer ""
    if {$driver_class eq "port" && [is_port_buffer $name]} {
        set port_buffer input
    } elseif {[llength [$output getBTerms]] && [is_port_buffer $name]} {
        set port_buffer output
    }

    # path kind, from the nearest pins first and the cones behind and ahead only for logic
    set note ""
    if {"SI" in $classes} {
        switch $driver_class {
            register { set path "scan link, register to SI" }
            port { set path "scan link, scan_in port to SI" }
            default { set path "scan link, $driver_class to SI" }
        }
        if {[llength $classes] > 1} {
            set note "also [join [lsearch -all -inline -not $classes SI] ,]"
        }
    } elseif {"memory" in $classes} {
        set path "memory input, from [launch_kind [startpoints $input]]"
    } elseif {$driver_class eq "memory"} {
        set path "memory output, to [join $classes +]"
    } else {
        set ends $classes
        set via ""
        if {[lsearch -exact $ends logic] >= 0} {
            set ends [lsort -unique [concat [lsearch -all -inline -not $ends logic] [endpoints $output]]]
            set via " via logic"
            set note "ends [join $ends +]"
        }
        if {$driver_class in {register latch port}} {
            set launch [launch_kind [list $driver_class]]
            if {$driver_class eq "port"} {
                set ::start_ports [list $driver]
            }
        } else {
            set launch [launch_kind [startpoints $input]]
        }
        if {[llength $::start_ports]} {
            lappend note "ports [join [lrange [lsort -unique $::start_ports] 0 3] ,]"
        }
        if {"memory" in $ends} {
            set path "memory input$via, from $launch"
        } elseif {"memory" in [split $launch +]} {
            set path "memory output$via, to [join $ends +]"
        } elseif {"D" in $ends} {
            set path "data into D$via, $launch to register"
        } elseif {"clock_gate_enable" in $ends} {
            set path "clock-gate enable$via, from $launch"
        } elseif {"port" in $ends} {
            set path "output port$via, from $launch"
        } elseif {"SE" in $ends} {
            set path "scan enable$via, from $launch"
        } else {
            set path other
            set note "loads [join $classes +], ends [join $ends +], launch $launch"
        }
    }
    if {$port_buffer ne ""} {
        set kind "port buffer ($port_buffer)"
    } else {
        set kind $path
    }

    # unit of the captured pins, else of the driver
    set units {}
    foreach pins [list $load_pins $::end_pins [list $driver]] {
        set units [lsort -unique [lsearch -all -inline -not [lmap pin $pins {unit_of $pin}] top]]
        if {[llength $units]} break
    }
    set unit [expr {[llength $units] ? [join $units +] : "top"}]
    return [list $kind $unit $driver $load_pins $path $note]
}

# classification
set rows {}
array set kind_count {}
array set unit_count {}
array set kind_unit {}
array set master_count {}
set others {}
foreach inst $buffers {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [classify $inst] kind unit driver load_pins path note
    lappend rows [list $name $master $kind $unit $driver [join $load_pins ,] $path $note]
    incr kind_count($kind)
    incr unit_count($unit)
    incr kind_unit($kind,$unit)
    incr master_count($master)
    if {$kind eq "other"} {
        lappend others "$name ($master): $note"
    }
}
set shared_rows {}
foreach inst $shared_hold_named {
    lassign [classify $inst] kind unit driver load_pins path note
    lappend shared_rows [list [$inst getName] [[$inst getMaster] getName] $kind $unit $driver [join $load_pins ,] $path $note]
}

# chains: strings from a driver through buffers to one load, with the hold buffers on each counted
set drivers [dict create]
foreach inst $buffers {
    set input [lindex [input_nets $inst] 0]
    if {$input eq ""} continue
    lassign [driver_through_buffers $input] pin class object passed
    set head $input
    if {[llength $passed]} {
        set head [lindex [input_nets [lindex $passed end]] 0]
    }
    dict set drivers $pin $head
}
array set string_length {}
set strings 0
set longest {0 "" ""}
dict for {pin net} $drivers {
    set loads [loads_through_buffers $net]
    foreach load $loads {
        set holds [lindex $load 2]
        if {$holds == 0} continue
        incr strings
        incr string_length($holds)
        if {$holds > [lindex $longest 0]} {
            set longest [list $holds $pin [lindex $load 0]]
        }
    }
}

# ports: hold buffers between each port and each register it reaches, through buffers and logic
array set reach {}
proc reach_of {net} {
    set key [$net getName]
    if {[info exists ::reach($key)]} {
        return $::reach($key)
    }
    set result [dict create]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set class [load_class $iterm]
        if {$class in {logic buffer}} {
            set next [output_net $inst]
            if {$next eq ""} continue
            set step [expr {$class eq "buffer" ? [is_hold $inst] : 0}]
            dict for {pin span} [reach_of $next] {
                lassign $span low high
                set low [expr {$low + $step}]
                set high [expr {$high + $step}]
                if {[dict exists $result $pin]} {
                    lassign [dict get $result $pin] old_low old_high
                    set low [expr {min($low, $old_low)}]
                    set high [expr {max($high, $old_high)}]
                }
                dict set result $pin [list $low $high]
            }
        } elseif {$class in {D SI SE register_other latch memory clock_gate_enable}} {
            dict set result [pin_name $iterm] {0 0}
        }
    }
    set ::reach($key) $result
    return $result
}

set port_rows {}
set port_patterns {req0_* req1_* copy_wr_ready}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set port_buffer ""
    set ahead 0
    set step $net
    while {$port_buffer eq "" && $step ne ""} {
        set next ""
        foreach iterm [$step getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [load_class $iterm] ne "buffer"} continue
            set inst [$iterm getInst]
            if {[is_port_buffer [$inst getName]]} {
                set port_buffer $inst
            } elseif {[is_hold $inst]} {
                incr ahead
                set next [output_net $inst]
            }
        }
        set step $next
    }
    set buffer_master [expr {$port_buffer eq "" ? "" : [[$port_buffer getMaster] getName]}]
    set traced 0
    foreach pattern $port_patterns {
        if {[string match $pattern $name]} {
            set traced 1
        }
    }
    if {!$traced && $buffer_master ni $hold_masters && !$ahead} continue
    set spans {}
    set registers 0
    if {$traced} {
        dict for {pin span} [reach_of $net] {
            lappend spans [lindex $span 0]-[lindex $span 1]
            incr registers
        }
    }
    set histogram [dict create]
    foreach span $spans {
        dict incr histogram $span
    }
    lappend port_rows [list $name [expr {$port_buffer eq "" ? "" : [$port_buffer getName]}] $buffer_master \
        [expr {$buffer_master in $hold_masters}] $ahead $traced $registers \
        [join [lmap {span count} [lsort -stride 2 -index 0 $histogram] {string cat $span:$count}] " "]]
}

# summary
puts "hold buffers of $database"
puts "hold masters: [join $hold_masters " "]"
puts ""
puts [format "%-44s %6s" kind count]
foreach kind [lsort [array names kind_count]] {
    puts [format "%-44s %6d" $kind $kind_count($kind)]
}
puts ""
set units [lsort [array names unit_count]]
set kinds [lsort [array names kind_count]]
puts "per unit ([llength $kinds] kinds in the order above)"
foreach unit $units {
    set cells [lmap kind $kinds {expr {[info exists kind_unit($kind,$unit)] ? $kind_unit($kind,$unit) : 0}}]
    puts [format "%-24s %6d   %s" $unit $unit_count($unit) [join $cells " "]]
}
puts ""
puts "masters: [join [lmap master [lsort [array names master_count]] {string cat $master " " $master_count($master)}] ", "]"
puts "paths of the port buffers:"
array set port_paths {}
foreach row $rows {
    if {[string match "port buffer*" [lindex $row 2]]} {
        incr port_paths([lindex $row 6])
    }
}
foreach path [lsort [array names port_paths]] {
    puts [format "  %-42s %6d" $path $port_paths($path)]
}
puts ""
puts "strings (driver to load through buffers) with hold buffers: $strings, from [dict size $drivers] drivers"
puts "  hold buffers per string: [join [lmap length [lsort -integer [array names string_length]] {string cat $length: $string_length($length)}] ", "]"
puts "  longest: [lindex $longest 0] from [lindex $longest 1] to [lindex $longest 2]"
puts ""
set hold_ports {}
set ahead_ports {}
foreach row $port_rows {
    if {[lindex $row 3]} {
        lappend hold_ports [lindex $row 0]
    }
    if {[lindex $row 4]} {
        lappend ahead_ports [lindex $row 0]
    }
}
puts "input ports whose port buffer is a hold master: [llength $hold_ports]"
puts "  [join $hold_ports " "]"
puts "input ports with hold buffers between the port and its port buffer: [llength $ahead_ports]"
puts "  [join $ahead_ports " "]"
puts "traced ports, hold buffers between port and register (min-max:registers):"
foreach row $port_rows {
    if {[lindex $row 5]} {
        lassign $row port buffer master hold ahead traced registers spans
        puts [format "  %-16s %-10s %-20s %d ahead %4d registers  %s" $port $buffer $master $ahead $registers $spans]
    }
}
puts ""
if {[llength $shared_rows]} {
    puts "not counted: [llength $shared_rows] hold* instances of masters on both lists ([join $shared_masters " "])"
    foreach row $shared_rows {
        puts "  [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 3]"
    }
}
puts "other: [llength $others]"
foreach line $others {
    puts "  $line"
}

# totals
set total 0
foreach kind [array names kind_count] {
    incr total $kind_count($kind)
}
puts "classified $total, hold-master instances $instances, rows [llength $rows]"
if {$total != $instances || [llength $rows] != $instances} {
    fail "classified $total of $instances hold-master instances"
}
if {[info exists ::env(HOLD_EXPECT)] && $::env(HOLD_EXPECT) ne ""} {
    if {![string is integer -strict $::env(HOLD_EXPECT)]} {
        fail "HOLD_EXPECT is not a count: $::env(HOLD_EXPECT)"
    }
    if {$::env(HOLD_EXPECT) != $instances} {
        fail "$instances hold-master instances, the cell check counted $::env(HOLD_EXPECT)"
    }
    puts "cell check count $::env(HOLD_EXPECT) matches"
}
if {$instances == 0} {
    fail "no hold-master instance in the block"
}

# files, only for a complete count
set tsv [open $output w]
puts $tsv [join {name master kind unit driver loads path note} \t]
foreach row $rows {
    puts $tsv [join $row \t]
}
foreach row $shared_rows {
    puts $tsv [join [lreplace $row 7 7 "not counted: [lindex $row 1] is also a production cell [lindex $row 7]"] \t]
}
close $tsv
set port_file [file rootname $output].ports.tsv
set text [open $port_file w]
puts $text [join {port port_buffer master hold_master holds_ahead traced registers holds_min-max:registers} \t]
foreach row $port_rows {
    puts $text [join $row \t]
}
close $text

puts "written $output and $port_file in [expr {([clock milliseconds] - $start) / 1000.0}] s"
puts "PASS hold_buffers"
