{
  "top": "fomalhaut_icp",
  "files": [
    "rtl/accumulator_lane.v",
    "rtl/bank_arbiter.v",
    "rtl/bank_crossbar.v",
    "rtl/booth_digits.v",
    "rtl/boundary_control.v",
    "rtl/clock_gate.v",
    "rtl/config_ring.v",
    "rtl/context_file.v",
    "rtl/core_config.v",
    "rtl/fomalhaut_icp.v",
    "rtl/map_loader.v",
    "rtl/multiply_rows.v",
    "rtl/normal_equation_unit.v",
    "rtl/point_intake.v",
    "rtl/point_path.v",
    "rtl/pose_transform.v",
    "rtl/query_scheduler.v",
    "rtl/reorder_buffer.v",
    "rtl/reset_sync.v",
    "rtl/result_path.v",
    "rtl/retire_unit.v",
    "rtl/rotating_picker.v",
    "rtl/search_core.v",
    "rtl/search_lane.v",
    "rtl/slot_allocator.v",
    "rtl/square_rows.v",
    "rtl/sram_split.v",
    "rtl/sram_surfel.v",
    "rtl/status_sender.v",
    "rtl/sum_output.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "fomalhaut_icp_tb",
    "files": [
      "tb/stream_source.sv",
      "tb/fomalhaut_icp_tb.sv"
    ],
    "inc": [],
    "defines": {
      "BENCH_LANES": "4",
      "BENCH_TOP": "fomalhaut_icp"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=saturate",
      "+test=overflow",
      "+test=reload",
      "+test=empty_scans",
      "+test=clamp",
      "+test=conflicts",
      "+test=ring_ops",
      "+test=map_errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/icp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_query",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
