# the constraints are read with both corners loaded, as the routing stage reads them
set both_corners [expr {[info exists ::env(VIEWS_SESSION)] && $::env(VIEWS_SESSION) eq "constraints"}]
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# The grades' constraints source a shared file from their own folder, which a copy elsewhere would not
# find. So the copy takes that file's lines in place of the source command.
proc constraint_lines {path} {
    set source [open [need_file $path]]
    set lines {}
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            lappend lines {*}[constraint_lines [file join [file dirname $path] $name]]
        } else {
            lappend lines $line
        }
    }
    close $source
    return $lines
}

proc with_notes {from to notes} {
    set source [open $from]
    set text [read $source]
    close $source
    set file [open $to w]
    puts $file [join $notes \n]
    puts -nonewline $file $text
    close $file
    file delete $from
}

set session [setting VIEWS_SESSION]
set out [setting VIEWS_OUT]
file mkdir $out/work
set started [clock milliseconds]

read_db [need_file $results/6_final.odb]
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]

# the released grade's views take the top's name and another grade's add the grade
set view $top
if {[info exists ::env(VIEWS_GRADE)] && [string trim $::env(VIEWS_GRADE)] ne ""} {
    set view ${top}_[string trim $::env(VIEWS_GRADE)]
}

switch $session {
    layout {
        source [file join [file dirname [info script]] views abstract.tcl]
        set decimals [expr {int(ceil(log10($dbu)))}]
        set die [box_of [$block getDieArea]]
        set origin [lrange $die 0 1]
        write_abstract $out/$top.lef M7
        write_pin_order $out/$top.pins

        # netlists with and without fill, taps and decaps
        set physical {}
        set list [open [need_file $tech/cells_physical.txt]]
        foreach line [split [read $list] \n] {
            if {[regexp {^[A-Za-z]\S+$} $line]} {
                lappend physical $line
            }
        }
        close $list
        write_verilog -remove_cells $physical $out/$top.v
        write_verilog -include_pwr_gnd $out/$top.physical.v
        set written "abstract, pin order and netlists"
    }
    constraints {
        set mode [setting VIEWS_MODE]
        set sdc [need_file [setting FLOW_SDC]]

        # port budgets refer to the clock arrival of the extracted layout
        read_spef -corner slow [need_file $results/6_final.spef]
        read_spef -corner fast $results/6_final.spef
        read_sdc $sdc
        write_sdc $out/work/$view.$mode.sdc
        with_notes $out/work/$view.$mode.sdc $out/$view.$mode.sdc [list \
            "# constraints of $top in $mode mode, from $sdc on the routed layout, written by flow/lib/views.tcl" \
            "# port delays refer to the register clock pin nearest the mean clock arrival at SS and FF"]
        set written "$mode constraints"
    }
    timing {
        set mode [setting VIEWS_MODE]
        set corner [setting VIEWS_CORNER]
        set corner_name [string toupper $corner]
        set sdc [need_file [setting FLOW_SDC]]
        foreach liberty [setting FLOW_LIBERTY] {
            if {[regexp {_(SS|TT|FF)_} [file tail $liberty] -> found] && $found ne $corner_name} {
                error "views: [file tail $liberty] is not a Liberty file of corner $corner_name"
            }
        }

        # the driving cells come out of the constraints, since the model would count them into every arc
        set kept [lsearch -all -inline -not -regexp [constraint_lines $sdc] {^\s*set_driving_cell\s}]
        set notes [list \
            "/* timing model of $top in $mode mode at $corner_name, from the routed layout and its extraction,\
 written by flow/lib/views.tcl */" \
            "/* estimate: the memories have typical Liberty views only, which this model uses at every corner */" \
            "/* the derates of $sdc are in the setup and hold arcs, not in the clock-to-output arcs, which take the\
 top's own derates; the driving cells are left out */"]
        set library ${view}_$corner

        # scan_en held at 1 would have no arc, and OpenSTA passes no clock edge through a clock gate whose
        # SE is held at 1, which leaves the first flops of chains 9 to 14 untimed in the read-back. So the
        # shift model is written with scan_en free, from a copy of the constraints kept beside it.
        if {$mode eq "shift"} {
            set kept [lsearch -all -inline -not -regexp $kept {^\s*set_case_analysis\s.*\[get_ports scan_en\]}]
            lappend notes "/* scan_en has no case analysis here, so that it has setup and hold arcs */"
            set library ${top}_shift_$corner
        }
        set bare $out/work/$library.sdc
        set file [open $bare w]
        puts $file [join $kept \n]
        close $file

        read_spef [need_file $results/6_final.spef]
        read_sdc $bare
        write_timing_model -library_name $library -cell_name $top $out/work/$library.lib
        with_notes $out/work/$library.lib $out/$library.lib $notes
        if {$mode eq "shift"} {
            with_notes $bare $out/$library.sdc [list \
                "# constraints of the model $library: $sdc without set_driving_cell and without the case\
 analysis of scan_en, written by flow/lib/views.tcl"]
        }
        set written "$mode timing model at $corner_name"
    }
    default {
        error "views: unknown session $session"
    }
}

puts "views: $written written in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
