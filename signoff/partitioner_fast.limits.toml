# instance address partitioner, fast grade: the same block and layout at 1.1 GHz at SS, flat, ASAP7
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.909

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.02727]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# request ports from the crossbar
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# register ring, on ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# command buses and copy write data
[[timing.port]]
name = "cmd*"
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "copy_wr_*"
modes = ["func"]
output_ns = [0.0, 0.35]

# copy read return and write completions
[[timing.port]]
name = "copy_rd_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "completion*"
modes = ["func"]
input_ns = [0.0, 0.4]

# reset, credits, copy write ready and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# 5 mW for each SRAM at full activity at 1 GHz, so 5.5 mW at 1.1 GHz. The sign-off run adds this
# figure to the macro's own Liberty power, whose clock pins carry 1.345 pJ an edge: 3.09 mW for a
# single-port RAM and 6.0 mW for a two-clock register file at 1.1 GHz, leakage included. So each RAM
# gets the 2.42 mW that makes up 5.5 mW, and the register files, already above it, are left out.
[power]
macro_mw = { fakeram7_256x32 = 2.42, fakeram7_64x256 = 2.42 }

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# two requests per cycle, sustained, from the workload run
[[goal]]
figure = "bench_requests_per_cycle"
min = 2.0

# the outline fixed at RTL freeze: die 202.716 x 128.520 um
[[goal]]
figure = "die_area_um2"
max = 26053.1

[[goal]]
figure = "die_width_um"
min = 202.71
max = 202.72

[[goal]]
figure = "die_height_um"
min = 128.51
max = 128.53
