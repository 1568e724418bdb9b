# the correlation check times the estimate before routing in the router, as the stages do
ESTIMATE_TIMER = laypnr -exit -no_init

# the router's command for the layer ranges of the long nets, sourced by every stage
export FLOW_NET_LAYERS = tools/net_layers.tcl

# the router's estimate from the kit's extraction rules, scored by make correlation-record
ESTIMATE_FROM_RULES = tools/estimate_rules.tcl
