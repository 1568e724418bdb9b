# fails: check: macro .* has no halo
# applied to the layout: the halo of the first hash table is dropped
/u_map0\.u_hash_table\.u_ram fakeram7_64x256/s/ + HALO [0-9 ]*;/ ;/
