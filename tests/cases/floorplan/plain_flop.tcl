# fails: scan
# one scan flop of a chain (not a spare, whose output is open) put back to the flop without a scan input
foreach inst [$block getInsts] {
    if {[string match SDFHx1_* [[$inst getMaster] getName]] && [[$inst findITerm QN] getNet] ne "NULL"} break
}
set name [$inst getName]
set nets {}
foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
}
set location [$inst getLocation]
odb::dbInst_destroy $inst
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] $name]
dict for {pin net} $nets {
    [$plain findITerm $pin] connect $net
}
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
