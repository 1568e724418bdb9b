# model: pipeline
# expect: request leaves stage 2 with an entry older than the table
# a region table write leaves the captured entries in stage 2 alone
/^        stage2\[p\].owner := table_owner;$/d
/^        stage2\[p\].switched := table_switched;$/d
