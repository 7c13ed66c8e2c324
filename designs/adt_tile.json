{
  "top": "adt_tile",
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
    "rtl/tile/adt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "adt_tb",
    "files": [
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
      "rtl/top/adt_top.sv",
      "tb/adt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/adt_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/adt_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
