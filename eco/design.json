{
  "top": "dmt",
  "files": [
    "build/metal_src/rtl/dmt.v",
    "build/metal_src/rtl/dmt_assembler.v",
    "build/metal_src/rtl/dmt_assembler_cells.v",
    "build/metal_src/rtl/dmt_assembler_port.v",
    "build/metal_src/rtl/dmt_clock_gate.v",
    "build/metal_src/rtl/dmt_decoder.v",
    "build/metal_src/rtl/dmt_decoder_fetch.v",
    "build/metal_src/rtl/dmt_decoder_field.v",
    "build/metal_src/rtl/dmt_decoder_pack.v",
    "build/metal_src/rtl/dmt_decoder_predict.v",
    "build/metal_src/rtl/dmt_decoder_queue.v",
    "build/metal_src/rtl/dmt_fma.v",
    "build/metal_src/rtl/dmt_height_store.v",
    "build/metal_src/rtl/dmt_lane.v",
    "build/metal_src/rtl/dmt_reset_sync.v",
    "build/metal_src/rtl/dmt_ring.v",
    "build/metal_src/rtl/dmt_setup.v",
    "build/metal_src/rtl/dmt_setup_bank.v",
    "build/metal_src/rtl/dmt_setup_level.v",
    "build/metal_src/rtl/dmt_setup_seed.v",
    "build/metal_src/rtl/dmt_sram_128x64.v",
    "build/metal_src/rtl/dmt_sram_256x128.v",
    "build/metal_src/rtl/dmt_sync.v",
    "build/metal_src/rtl/dmt_walker.v",
    "build/metal_src/rtl/dmt_walker_kind.v",
    "build/metal_src/rtl/dmt_walker_snap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmt_tb",
    "files": [
      "tests/models/asap7_cells.v",
      "tests/models/fakeram7_128x64.v",
      "tests/models/fakeram_256x128.v",
      "build/metal_src/tests/tb_pkg.sv",
      "build/metal_src/tests/tb_prim_setup.sv",
      "build/metal_src/tests/tb_ring_agent.sv",
      "build/metal_src/tests/dmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=stitch",
      "+test=errors",
      "+test=stress",
      "+test=stress +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_traffic",
      "+test=reset_races",
      "+test=special",
      "+test=credits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dmt_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
