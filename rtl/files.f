rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/two_port_ram.sv
rtl/region_table_ram.sv
rtl/hash_table_ram.sv
rtl/address_hash.sv
rtl/bit_compactor.sv
rtl/request_ingress.sv
rtl/map_pipeline.sv
rtl/hazard_tracker.sv
rtl/migration_copier.sv
rtl/channel_queues.sv
rtl/ring_slave.sv
rtl/config_bridge.sv
rtl/partitioner.sv
