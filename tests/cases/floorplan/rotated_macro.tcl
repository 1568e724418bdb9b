# fails: macros
# the port 0 hash table turned so that its pins face the west edge
set hash [$block findInst u_map0.u_hash_table.u_ram]
$hash setPlacementStatus PLACED
$hash setOrient R0
$hash setPlacementStatus FIRM
