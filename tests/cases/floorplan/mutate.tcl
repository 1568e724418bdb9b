foreach lef [string trim $::env(FLOW_LEF)] {
    read_lef $lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CASE_EDIT)
write_def $::env(CASE_OUTPUT)
