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

proc extract {} {
    set rules [readable [file join [input FLOW_PLATFORM] rcx_patterns.rules]]
    foreach lef [input FLOW_LEF] {
        read_lef [readable $lef]
    }
    suppress_message STA 1212
    foreach liberty [input FLOW_LIBERTY] {
        read_liberty [readable $liberty]
    }
    read_def [readable [input EXTRACT_DEF]]

    # the kit's rules alone: layer_rc.tcl is never sourced here, since its via values would enter the extraction
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef [input EXTRACT_SPEF]
}

if {[catch extract message]} {
    puts "FAIL extraction: $message"
    exit 2
}
