{
  "top": "echo_eq",
  "files": [
    "rtl/axi_regs.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_rows.sv",
    "rtl/carrier_eq.sv",
    "rtl/carry_save_adder.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/echo_eq.sv",
    "rtl/history_store.sv",
    "rtl/mac_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_buffer.sv",
    "rtl/sequencer.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sum_queue.sv",
    "rtl/tap_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.1145,
      "target_ns": 9.1145
    },
    {
      "port": "clk_axi",
      "period_ns": 18.229,
      "target_ns": 18.229
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "echo_eq_tb",
    "files": [
      "tb/echo_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=long_echo",
      "+test=late",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=idle",
      "+test=backpressure",
      "+test=tap_access",
      "+test=realign_drop",
      "+test=enable",
      "+test=queued"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/echo_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/echo_eq/setup.tcl",
    "sdc": [
      "constraints/echo_eq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Thon, Application Specific Processors for Numerical Algorithms, 1992"
    ]
  }
}
