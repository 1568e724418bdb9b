# file: migration_copier.sv
# run: +test=core_reset
# expect: table_kept
# the copier drops its table request during a core reset, so a table access granted to it just
# before the reset is performed with the bridge's fields of the last ring access
s/^  assign copier_table_request = phase == READ_ENTRY || phase == READ_NEW || phase == READ_OLD ||$/  assign copier_table_request = !core_reset \&\& (phase == READ_ENTRY || phase == READ_NEW || phase == READ_OLD ||/
/^  assign copier_table_request = /{
n
s/^                                phase == END_WRITE;$/                                phase == END_WRITE);/
}
