model/reference_model.sv
tb/scoreboard.sv
tb/memory_side.sv
tb/ring_master.sv
tb/partitioner_tb.sv
