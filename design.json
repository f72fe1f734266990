{
  "top": "mudanjiang_idc",
  "files": [
    "rtl/idc_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/tie_cell.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/cdc_fifo.sv",
    "rtl/schedule_port.sv",
    "rtl/timeline.sv",
    "rtl/window_tracker.sv",
    "rtl/symbol_timer.sv",
    "rtl/window_predictor.sv",
    "rtl/mask_writer.sv",
    "rtl/mask_store.sv",
    "rtl/llr_lookup.sv",
    "rtl/soft_bit_lane.sv",
    "rtl/ring_node.sv",
    "rtl/register_bridge.sv",
    "rtl/mudanjiang_idc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "connectivity_clk",
      "period_ns": 2.083333,
      "target_ns": 2.083333
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "connectivity_reset_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mudanjiang_idc_tb",
    "files": [
      "tb/ring_master.sv",
      "tb/mudanjiang_idc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=grids",
      "+test=timelines",
      "+test=gates",
      "+test=ring",
      "+test=core_reset",
      "+test=other_resets",
      "+test=reset_lengths +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_lengths +seed=2 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=test_mode +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/idc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "llr_gsps_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
