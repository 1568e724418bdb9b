{
  "top": "partitioner",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/two_port_ram.sv",
    "rtl/region_table_ram.sv",
    "rtl/hash_table_ram.sv",
    "rtl/address_hash.sv",
    "rtl/bit_compactor.sv",
    "rtl/request_ingress.sv",
    "rtl/map_pipeline.sv",
    "rtl/hazard_tracker.sv",
    "rtl/migration_copier.sv",
    "rtl/channel_queues.sv",
    "rtl/ring_slave.sv",
    "rtl/config_bridge.sv",
    "rtl/partitioner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "partitioner_tb",
    "files": [
      "model/reference_model.sv",
      "tb/scoreboard.sv",
      "tb/memory_side.sv",
      "tb/ring_master.sv",
      "tb/partitioner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=tables",
      "+test=workload",
      "+test=migrate",
      "+test=bus_group",
      "+test=collide",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_reset",
      "+test=copy_ids",
      "+test=copy_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
