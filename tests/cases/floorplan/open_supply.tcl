# fails: supply
# a region table's VDD pin left off the supply net
[[$block findInst u_map1.u_region_table.u_ram] findITerm VDD] disconnect
