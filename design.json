{
  "top": "enschede_mf",
  "files": [
    "rtl/mf_pkg.sv",
    "rtl/mf_block_best.sv",
    "rtl/mf_clock_gate.sv",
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
    "rtl/mf_tile.sv",
    "rtl/mf_tile_block.sv",
    "rtl/mf_tile_compare.sv",
    "rtl/mf_tile_edges.sv",
    "rtl/mf_tile_max.sv",
    "rtl/mf_tile_runs.sv",
    "rtl/mf_window.sv",
    "rtl/mf_word_sync.sv",
    "rtl/enschede_mf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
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
    "top": "enschede_mf_tb",
    "files": [
      "tb/enschede_mf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=random",
      "+test=backpressure",
      "+test=streams",
      "+test=patterns",
      "+test=resets",
      "+test=lite",
      "+test=tap_mbist",
      "+test=mbist_tck",
      "+test=mbist_reset",
      "+test=latency_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/enschede_mf_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "mf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/enschede_mf/config.mk",
    "sdc": [
      "flow/constraints/enschede_mf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
