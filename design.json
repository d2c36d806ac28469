{
  "top": "lulo_sce",
  "files": [
    "rtl/sce_apb_regs.v",
    "rtl/sce_change_detect.v",
    "rtl/sce_clock_gate.v",
    "rtl/sce_compute.v",
    "rtl/sce_config_sync.v",
    "rtl/sce_mac_array.v",
    "rtl/sce_requant.v",
    "rtl/sce_reset_sync.v",
    "rtl/sce_result_port.v",
    "rtl/sce_scheduler.v",
    "rtl/sce_sequencer.v",
    "rtl/sce_sram_256x32.v",
    "rtl/sce_sram_256x64.v",
    "rtl/sce_sram_64x256.v",
    "rtl/sce_sync.v",
    "rtl/sce_tile_buffers.v",
    "rtl/lulo_sce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lulo_sce_tb",
    "files": [
      "tb/lulo_sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=large_frame",
      "+test=edges_stalls",
      "+test=tlast",
      "+test=requant",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=busy"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lulo_sce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Simultaneous Voltage Scaling and Gate Sizing for Low Power"
    ]
  }
}
