# settings from tools.mk, by the environment
proc words_of {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

proc file_list {list_file} {
    set sources {}
    set includes {}
    set folder [file dirname $list_file]
    set channel [open $list_file]
    foreach line [split [read $channel] "\n"] {
        regsub {(//|#).*$} $line "" line
        foreach word $line {
            if {[string match +incdir+* $word]} {
                foreach dir [lrange [split $word +] 2 end] {
                    if {$dir ne ""} { lappend includes $dir }
                }
            } elseif {[string match -* $word]} {
                error "synth.tcl: $list_file: option $word is not read here"
            } else {
                lappend sources $word
            }
        }
    }
    close $channel
    list $sources $includes
}

set_thread_count [words_of SYNTH_THREADS]

# libraries: slow corner, memories last
foreach library [words_of SYNTH_LIBS] {
    read_liberty $library
}
foreach library [words_of SYNTH_MACRO_LIBS] {
    read_liberty $library
}
set barred {DFFHQx4_ASAP7_75t_*}
set channel [open [words_of SYNTH_DONT_USE_FILE]]
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} { lappend barred $line }
}
close $channel
set_dont_use $barred

# registers as written, each holding the value of its source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_clock_gating -off

lassign [file_list [words_of SYNTH_FILE_LIST]] sources includes
set options [list -top [words_of SYNTH_TOP]]
foreach dir $includes { lappend options -include $dir }
foreach macro [words_of SYNTH_MACROS] { lappend options -blackbox $macro }
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff [words_of SYNTH_SDC]

set out [words_of SYNTH_OUT]
file mkdir $out
synthesize -stages $out/stages
write_netlist $out/synth.v
write_register_record $out/registers.tsv

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
