{
  "top": "laburnum_ser",
  "files": [
    "rtl/laburnum_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_tp_64x64.sv",
    "rtl/sram_tp_128x64.sv",
    "rtl/cmd_queue.sv",
    "rtl/ar_issue.sv",
    "rtl/length_cache.sv",
    "rtl/read_buffer.sv",
    "rtl/walker_pass.sv",
    "rtl/walker.sv",
    "rtl/schema_loader.sv",
    "rtl/schema_store.sv",
    "rtl/field_extractor.sv",
    "rtl/encode_lane.sv",
    "rtl/byte_merge.sv",
    "rtl/byte_packer.sv",
    "rtl/out_stream.sv",
    "rtl/laburnum_ser.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.689,
      "target_ns": 0.689
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "laburnum_ser_tb",
    "files": [
      "tb/laburnum_tb_pkg.sv",
      "tb/axi_read_memory.sv",
      "tb/ahb_manager.sv",
      "tb/command_driver.sv",
      "tb/output_monitor.sv",
      "tb/laburnum_ser_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chase",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=errors",
      "+test=limits",
      "+test=schema_race",
      "+test=backpressure",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=corner_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.svh",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
