# fails: ring_clk: ring_clk reaches no register
# the tree of ring_clk stays, and every register clock pin behind it is disconnected
set pending [list [[$block findBTerm ring_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
            $iterm disconnect
            continue
        }
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                lappend pending [$candidate getNet]
            }
        }
    }
}
