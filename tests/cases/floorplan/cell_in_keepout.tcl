# fails: keep-outs
# a standard cell moved into the halo of a copy-buffer macro
set macro [[$block findInst u_copier.u_buffer1.u_ram] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} break
}
$inst setLocation [expr {[$macro xMax] + 270}] [expr {[$macro yMin] + 2700}]
