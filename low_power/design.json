{
  "top": "jarnsaxa_dma_low_power",
  "files": [
    "build/low_power/source/rtl/bit_synchronizer.sv",
    "build/low_power/source/rtl/reset_synchronizer.sv",
    "build/low_power/source/rtl/clock_gate.sv",
    "build/low_power/source/rtl/event_fifo.sv",
    "build/low_power/source/rtl/port_fifo.sv",
    "build/low_power/source/rtl/secded_encoder.sv",
    "build/low_power/source/rtl/secded_syndrome.sv",
    "build/low_power/source/rtl/secded_decoder.sv",
    "build/low_power/source/rtl/sram_128x64.sv",
    "build/low_power/source/rtl/sram_256x128.sv",
    "build/low_power/source/rtl/regfile_128x64.sv",
    "build/low_power/source/rtl/staging_bank.sv",
    "build/low_power/source/rtl/fill_path.sv",
    "build/low_power/source/rtl/drain_path.sv",
    "build/low_power/source/rtl/copy_control.sv",
    "build/low_power/source/rtl/copy_engine.sv",
    "build/low_power/source/rtl/descriptor_batcher.sv",
    "build/low_power/source/rtl/descriptor_store.sv",
    "build/low_power/source/rtl/copy_feeder.sv",
    "build/low_power/source/rtl/scoreboard_bank.sv",
    "build/low_power/source/rtl/scoreboard.sv",
    "build/low_power/source/rtl/shootdown_unit.sv",
    "build/low_power/source/rtl/commit_unit.sv",
    "build/low_power/source/rtl/batch_engine.sv",
    "build/low_power/source/rtl/ring_node.sv",
    "build/low_power/source/rtl/metal_revision_bit.sv",
    "build/low_power/source/rtl/control_registers.sv",
    "build/low_power/source/rtl/register_interface.sv",
    "build/low_power/source/rtl/jarnsaxa_dma_low_power.sv"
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
      "build/low_power/source/tb/jarnsaxa_model_pkg.sv",
      "build/low_power/source/tb/models/fakeram7_128x64.sv",
      "build/low_power/source/tb/models/fakeram_256x128.sv",
      "build/low_power/source/tb/models/fakeregfile_128x64.sv",
      "build/low_power/source/tb/axi_memory_model.sv",
      "build/low_power/source/tb/invalidation_distributor_model.sv",
      "build/low_power/source/tb/policy_engine_model.sv",
      "build/low_power/source/tb/ring_master_model.sv",
      "build/low_power/source/tb/jarnsaxa_dma_tb.sv"
    ],
    "inc": [
      "build/low_power/source/tb"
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
      "DUT_MODULE": "jarnsaxa_dma_low_power"
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/low_power/source/tb/jarnsaxa_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "low_power/settings.tcl",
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
