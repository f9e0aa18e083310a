{
  "top": "jarnsaxa_dma_five_slot",
  "files": [
    "build/five_slot_metal_eco/source/rtl/bit_synchronizer.sv",
    "build/five_slot_metal_eco/source/rtl/reset_synchronizer.sv",
    "build/five_slot_metal_eco/source/rtl/clock_gate.sv",
    "build/five_slot_metal_eco/source/rtl/event_fifo.sv",
    "build/five_slot_metal_eco/source/rtl/port_fifo.sv",
    "build/five_slot_metal_eco/source/rtl/secded_encoder.sv",
    "build/five_slot_metal_eco/source/rtl/secded_syndrome.sv",
    "build/five_slot_metal_eco/source/rtl/secded_decoder.sv",
    "build/five_slot_metal_eco/source/rtl/sram_128x64.sv",
    "build/five_slot_metal_eco/source/rtl/sram_256x128.sv",
    "build/five_slot_metal_eco/source/rtl/regfile_128x64.sv",
    "build/five_slot_metal_eco/source/rtl/regfile_64x64.sv",
    "build/five_slot_metal_eco/source/rtl/staging_bank.sv",
    "build/five_slot_metal_eco/source/rtl/fill_path.sv",
    "build/five_slot_metal_eco/source/rtl/drain_path.sv",
    "build/five_slot_metal_eco/source/rtl/copy_control.sv",
    "build/five_slot_metal_eco/source/rtl/copy_engine.sv",
    "build/five_slot_metal_eco/source/rtl/descriptor_batcher.sv",
    "build/five_slot_metal_eco/source/rtl/descriptor_store.sv",
    "build/five_slot_metal_eco/source/rtl/copy_feeder.sv",
    "build/five_slot_metal_eco/source/rtl/scoreboard_bank.sv",
    "build/five_slot_metal_eco/source/rtl/scoreboard.sv",
    "build/five_slot_metal_eco/source/rtl/shootdown_unit.sv",
    "build/five_slot_metal_eco/source/rtl/commit_unit.sv",
    "build/five_slot_metal_eco/source/rtl/batch_engine.sv",
    "build/five_slot_metal_eco/source/rtl/ring_node.sv",
    "build/five_slot_metal_eco/source/rtl/metal_revision_bit.sv",
    "build/five_slot_metal_eco/source/rtl/control_registers.sv",
    "build/five_slot_metal_eco/source/rtl/register_interface.sv",
    "build/five_slot_metal_eco/source/rtl/jarnsaxa_dma_five_slot.sv"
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
      "build/five_slot_metal_eco/source/tb/jarnsaxa_model_pkg.sv",
      "build/five_slot_metal_eco/source/tb/models/fakeram7_128x64.sv",
      "build/five_slot_metal_eco/source/tb/models/fakeram_256x128.sv",
      "build/five_slot_metal_eco/source/tb/models/fakeregfile_128x64.sv",
      "build/five_slot_metal_eco/source/tb/models/fakeregfile_64x64.sv",
      "build/five_slot_metal_eco/source/tb/axi_memory_model.sv",
      "build/five_slot_metal_eco/source/tb/invalidation_distributor_model.sv",
      "build/five_slot_metal_eco/source/tb/policy_engine_model.sv",
      "build/five_slot_metal_eco/source/tb/ring_master_model.sv",
      "build/five_slot_metal_eco/source/tb/jarnsaxa_dma_tb.sv"
    ],
    "inc": [
      "build/five_slot_metal_eco/source/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +slots=5 +metal_revision=1",
      "+test=random +seed=1 +slots=5 +metal_revision=1",
      "+test=random +seed=2 +slots=5 +metal_revision=1",
      "+test=hazards +slots=5 +metal_revision=1",
      "+test=errors +slots=5 +metal_revision=1",
      "+test=rates +first=long_shootdown +slots=5 +metal_revision=1",
      "+test=core_reset +slots=5 +metal_revision=1",
      "+test=ring_reset +first=tags +slots=5 +metal_revision=1",
      "+test=both_resets +seed=3 +slots=5 +metal_revision=1",
      "+test=both_resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +slots=5 +metal_revision=1",
      "+test=stop +slots=5 +metal_revision=1",
      "+test=registers +slots=5 +metal_revision=1"
    ],
    "defines": {
      "DUT_MODULE": "jarnsaxa_dma_five_slot"
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/five_slot_metal_eco/source/tb/jarnsaxa_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "five_slot/settings.tcl",
    "sdc": [
      "five_slot/func.sdc"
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
