{
  "top": "jarnsaxa_dma",
  "files": [
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/event_fifo.sv",
    "rtl/port_fifo.sv",
    "rtl/secded_encoder.sv",
    "rtl/secded_syndrome.sv",
    "rtl/secded_decoder.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_128x64.sv",
    "rtl/staging_bank.sv",
    "rtl/fill_path.sv",
    "rtl/drain_path.sv",
    "rtl/copy_control.sv",
    "rtl/copy_engine.sv",
    "rtl/descriptor_batcher.sv",
    "rtl/descriptor_store.sv",
    "rtl/copy_feeder.sv",
    "rtl/scoreboard_bank.sv",
    "rtl/scoreboard.sv",
    "rtl/shootdown_unit.sv",
    "rtl/commit_unit.sv",
    "rtl/batch_engine.sv",
    "rtl/ring_node.sv",
    "rtl/control_registers.sv",
    "rtl/register_interface.sv",
    "rtl/jarnsaxa_dma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jarnsaxa_dma_tb",
    "files": [
      "tb/jarnsaxa_model_pkg.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/axi_memory_model.sv",
      "tb/invalidation_distributor_model.sv",
      "tb/policy_engine_model.sv",
      "tb/ring_master_model.sv",
      "tb/jarnsaxa_dma_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=errors",
      "+test=rates",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +seed=3",
      "+test=both_resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=stop",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/jarnsaxa_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_exchange",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
