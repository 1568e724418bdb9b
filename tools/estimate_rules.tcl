# the router's own estimate before routing: values foretold from the kit's extraction rules, the file that the
# routed block's extraction reads, in place of the set_wire_rc values; sourced after layer_rc.tcl
set_estimate_model forecast
set_extraction_rules_file [file join $::env(FLOW_PLATFORM) rcx_patterns.rules]
