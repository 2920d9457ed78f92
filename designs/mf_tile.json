{
  "top": "mf_tile",
  "files": [
    "rtl/mf_pkg.sv",
    "rtl/mf_clock_gate.sv",
    "rtl/mf_tile.sv",
    "rtl/mf_tile_block.sv",
    "rtl/mf_tile_compare.sv",
    "rtl/mf_tile_edges.sv",
    "rtl/mf_tile_max.sv",
    "rtl/mf_tile_runs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "enschede_mf_tb",
    "instance": "dut.g_tile[0].u_tile",
    "files": [
      "rtl/mf_block_best.sv",
      "rtl/mf_config.sv",
      "rtl/mf_event_counter.sv",
      "rtl/mf_input.sv",
      "rtl/mf_lane_select.sv",
      "rtl/mf_mbist.sv",
      "rtl/mf_merge.sv",
      "rtl/mf_pass_control.sv",
      "rtl/mf_record.sv",
      "rtl/mf_record_fifo.sv",
      "rtl/mf_reset_sync.sv",
      "rtl/mf_result.sv",
      "rtl/mf_revision.sv",
      "rtl/mf_sram_record.sv",
      "rtl/mf_sram_stage.sv",
      "rtl/mf_sram_window.sv",
      "rtl/mf_sync.sv",
      "rtl/mf_tap.sv",
      "rtl/mf_window.sv",
      "rtl/enschede_mf.sv",
      "tb/enschede_mf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=random",
      "+test=backpressure",
      "+test=streams",
      "+test=patterns",
      "+test=resets",
      "+test=lite",
      "+test=tap_mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/enschede_mf_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mf_tile/config.mk",
    "sdc": [
      "flow/constraints/mf_tile_func.sdc"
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
