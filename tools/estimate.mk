# the correlation check times the estimate before routing in the router, as the stages do
ESTIMATE_TIMER = laypnr -exit -no_init

# the router's estimate from the kit's extraction rules, scored by make correlation-record
ESTIMATE_FROM_RULES = tools/estimate_rules.tcl
