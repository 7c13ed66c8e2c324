{
  "top": "adt_top",
  "files": [
    "rtl/common/adt_pkg.sv",
    "rtl/common/adt_clock_gate.sv",
    "rtl/common/adt_sync.sv",
    "rtl/common/adt_reset_sync.sv",
    "rtl/tile/adt_feature_buffer.sv",
    "rtl/tile/adt_mac_lane.sv",
    "rtl/tile/adt_mac_array.sv",
    "rtl/tile/adt_requant.sv",
    "rtl/tile/adt_distance_unit.sv",
    "rtl/tile/adt_min_tree.sv",
    "rtl/tile/adt_tile.sv",
    "rtl/top/adt_reg_port.sv",
    "rtl/top/adt_regfile.sv",
    "rtl/top/adt_sram_weight.sv",
    "rtl/top/adt_sram_centroid.sv",
    "rtl/top/adt_sram_spy.sv",
    "rtl/top/adt_bist.sv",
    "rtl/top/adt_tap.sv",
    "rtl/top/adt_control.sv",
    "rtl/top/adt_event_input.sv",
    "rtl/top/adt_sequencer.sv",
    "rtl/top/adt_centroid_stage.sv",
    "rtl/top/adt_bias_bank.sv",
    "rtl/top/adt_batch_table.sv",
    "rtl/top/adt_column.sv",
    "rtl/top/adt_collect.sv",
    "rtl/top/adt_threshold_bank.sv",
    "rtl/top/adt_release_queue.sv",
    "rtl/top/adt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adt_tb",
    "files": [
      "tb/adt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=input +seed=1",
      "+test=resets +seed=1",
      "+test=registers",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/adt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "adt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/adt_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
