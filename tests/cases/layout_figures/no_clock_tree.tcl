# fails: clk: clk has no clock tree
# every buffer and inverter behind the clock ports is taken out, and its loads join the net of its input
foreach port {clk ring_clk} {
    set pending [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set removed 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                if {[string match ICG* [$master getName]]} {
                    set gated [[$inst findITerm GCLK] getNet]
                    if {$gated ne "NULL" && [lsearch -exact $seen [$gated getName]] < 0} {
                        lappend seen [$gated getName]
                        lappend pending $gated
                    }
                }
                continue
            }
            set output ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} { set output $candidate }
            }
            set following [$output getNet]
            foreach load [$following getITerms] {
                if {$load ne $output} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $following
            set removed 1
        }
        if {$removed} {
            lappend pending $net
        }
    }
}
