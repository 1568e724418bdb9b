# fails: constraint names
source constraints/func_fast.sdc
# a budget on a port that the block does not have
set_input_delay -clock clk -max 550 [get_ports req2_valid]
