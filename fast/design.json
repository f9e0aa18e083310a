{
  "top": "jarnsaxa_dma",
  "files": [
    "build/fast/source/rtl/bit_synchronizer.sv",
    "build/fast/source/rtl/reset_synchronizer.sv",
    "build/fast/source/rtl/clock_gate.sv",
    "build/fast/source/rtl/event_fifo.sv",
    "build/fast/source/rtl/port_fifo.sv",
    "build/fast/source/rtl/secded_encoder.sv",
    "build/fast/source/rtl/secded_syndrome.sv",
    "build/fast/source/rtl/secded_decoder.sv",
    "build/fast/source/rtl/sram_128x64.sv",
    "build/fast/source/rtl/sram_256x128.sv",
    "build/fast/source/rtl/regfile_128x64.sv",
    "build/fast/source/rtl/staging_bank.sv",
    "build/fast/source/rtl/fill_path.sv",
    "build/fast/source/rtl/drain_path.sv",
    "build/fast/source/rtl/copy_control.sv",
    "build/fast/source/rtl/copy_engine.sv",
    "build/fast/source/rtl/descriptor_batcher.sv",
    "build/fast/source/rtl/descriptor_store.sv",
    "build/fast/source/rtl/copy_feeder.sv",
    "build/fast/source/rtl/scoreboard_bank.sv",
    "build/fast/source/rtl/scoreboard.sv",
    "build/fast/source/rtl/shootdown_unit.sv",
    "build/fast/source/rtl/commit_unit.sv",
    "build/fast/source/rtl/batch_engine.sv",
    "build/fast/source/rtl/ring_node.sv",
    "build/fast/source/rtl/control_registers.sv",
    "build/fast/source/rtl/register_interface.sv",
    "build/fast/source/rtl/jarnsaxa_dma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/fast/source/tb/jarnsaxa_model_pkg.sv",
      "build/fast/source/tb/models/fakeram7_128x64.sv",
      "build/fast/source/tb/models/fakeram_256x128.sv",
      "build/fast/source/tb/models/fakeregfile_128x64.sv",
      "build/fast/source/tb/axi_memory_model.sv",
      "build/fast/source/tb/invalidation_distributor_model.sv",
      "build/fast/source/tb/policy_engine_model.sv",
      "build/fast/source/tb/ring_master_model.sv",
      "build/fast/source/tb/jarnsaxa_dma_tb.sv"
    ],
    "inc": [
      "build/fast/source/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=random +seed=1 +period_ns=0.8",
      "+test=random +seed=2 +period_ns=0.8",
      "+test=hazards +period_ns=0.8",
      "+test=errors +period_ns=0.8",
      "+test=rates +period_ns=0.8",
      "+test=core_reset +period_ns=0.8",
      "+test=ring_reset +period_ns=0.8",
      "+test=both_resets +seed=3 +period_ns=0.8",
      "+test=both_resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.8",
      "+test=stop +period_ns=0.8",
      "+test=registers +period_ns=0.8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fast/source/tb/jarnsaxa_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "fast/settings.tcl",
    "sdc": [
      "fast/func.sdc"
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
