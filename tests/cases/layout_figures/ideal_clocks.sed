# fails: clk: clk is an ideal clock
# the clocks alone, without their propagation behind the tree
/^create_clock/!d
