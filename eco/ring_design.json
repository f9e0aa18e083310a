{
  "top": "jarnsaxa_dma",
  "files": [
    "build/ring_eco/source/rtl/bit_synchronizer.sv",
    "build/ring_eco/source/rtl/reset_synchronizer.sv",
    "build/ring_eco/source/rtl/clock_gate.sv",
    "build/ring_eco/source/rtl/event_fifo.sv",
    "build/ring_eco/source/rtl/port_fifo.sv",
    "build/ring_eco/source/rtl/secded_encoder.sv",
    "build/ring_eco/source/rtl/secded_syndrome.sv",
    "build/ring_eco/source/rtl/secded_decoder.sv",
    "build/ring_eco/source/rtl/sram_128x64.sv",
    "build/ring_eco/source/rtl/sram_256x128.sv",
    "build/ring_eco/source/rtl/regfile_128x64.sv",
    "build/ring_eco/source/rtl/staging_bank.sv",
    "build/ring_eco/source/rtl/fill_path.sv",
    "build/ring_eco/source/rtl/drain_path.sv",
    "build/ring_eco/source/rtl/copy_control.sv",
    "build/ring_eco/source/rtl/copy_engine.sv",
    "build/ring_eco/source/rtl/descriptor_batcher.sv",
    "build/ring_eco/source/rtl/descriptor_store.sv",
    "build/ring_eco/source/rtl/copy_feeder.sv",
    "build/ring_eco/source/rtl/scoreboard_bank.sv",
    "build/ring_eco/source/rtl/scoreboard.sv",
    "build/ring_eco/source/rtl/shootdown_unit.sv",
    "build/ring_eco/source/rtl/commit_unit.sv",
    "build/ring_eco/source/rtl/batch_engine.sv",
    "build/ring_eco/source/rtl/ring_node.sv",
    "build/ring_eco/source/rtl/control_registers.sv",
    "build/ring_eco/source/rtl/register_interface.sv",
    "build/ring_eco/source/rtl/jarnsaxa_dma.sv"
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
      "build/ring_eco/source/tb/jarnsaxa_model_pkg.sv",
      "build/ring_eco/source/tb/models/fakeram7_128x64.sv",
      "build/ring_eco/source/tb/models/fakeram_256x128.sv",
      "build/ring_eco/source/tb/models/fakeregfile_128x64.sv",
      "build/ring_eco/source/tb/axi_memory_model.sv",
      "build/ring_eco/source/tb/invalidation_distributor_model.sv",
      "build/ring_eco/source/tb/policy_engine_model.sv",
      "build/ring_eco/source/tb/ring_master_model.sv",
      "build/ring_eco/source/tb/jarnsaxa_dma_tb.sv"
    ],
    "inc": [
      "build/ring_eco/source/tb"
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
  "model": "build/ring_eco/source/tb/jarnsaxa_model_pkg.sv",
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
