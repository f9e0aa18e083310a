{
  "top": "jarnsaxa_dma_compact",
  "files": [
    "build/compact/source/rtl/bit_synchronizer.sv",
    "build/compact/source/rtl/reset_synchronizer.sv",
    "build/compact/source/rtl/clock_gate.sv",
    "build/compact/source/rtl/event_fifo.sv",
    "build/compact/source/rtl/port_fifo.sv",
    "build/compact/source/rtl/secded_encoder.sv",
    "build/compact/source/rtl/secded_syndrome.sv",
    "build/compact/source/rtl/secded_decoder.sv",
    "build/compact/source/rtl/sram_128x64.sv",
    "build/compact/source/rtl/sram_256x128.sv",
    "build/compact/source/rtl/regfile_128x64.sv",
    "build/compact/source/rtl/staging_bank.sv",
    "build/compact/source/rtl/fill_path.sv",
    "build/compact/source/rtl/drain_path.sv",
    "build/compact/source/rtl/copy_control.sv",
    "build/compact/source/rtl/copy_engine.sv",
    "build/compact/source/rtl/descriptor_batcher.sv",
    "build/compact/source/rtl/descriptor_store.sv",
    "build/compact/source/rtl/copy_feeder.sv",
    "build/compact/source/rtl/scoreboard_bank.sv",
    "build/compact/source/rtl/scoreboard.sv",
    "build/compact/source/rtl/shootdown_unit.sv",
    "build/compact/source/rtl/commit_unit.sv",
    "build/compact/source/rtl/batch_engine.sv",
    "build/compact/source/rtl/ring_node.sv",
    "build/compact/source/rtl/control_registers.sv",
    "build/compact/source/rtl/register_interface.sv",
    "build/compact/source/rtl/jarnsaxa_dma_compact.sv"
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
      "build/compact/source/tb/jarnsaxa_model_pkg.sv",
      "build/compact/source/tb/models/fakeram7_128x64.sv",
      "build/compact/source/tb/models/fakeram_256x128.sv",
      "build/compact/source/tb/models/fakeregfile_128x64.sv",
      "build/compact/source/tb/axi_memory_model.sv",
      "build/compact/source/tb/invalidation_distributor_model.sv",
      "build/compact/source/tb/policy_engine_model.sv",
      "build/compact/source/tb/ring_master_model.sv",
      "build/compact/source/tb/jarnsaxa_dma_tb.sv"
    ],
    "inc": [
      "build/compact/source/tb"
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
    ],
    "defines": {
      "DUT_MODULE": "jarnsaxa_dma_compact"
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/compact/source/tb/jarnsaxa_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "compact/settings.tcl",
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
