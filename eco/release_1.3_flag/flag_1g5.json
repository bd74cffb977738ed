{
  "top": "fomalhaut_icp",
  "files": [
    "build/eco/flag/rtl/accumulator_lane.v",
    "build/eco/flag/rtl/bank_arbiter.v",
    "build/eco/flag/rtl/bank_crossbar.v",
    "build/eco/flag/rtl/booth_digits.v",
    "build/eco/flag/rtl/boundary_control.v",
    "build/eco/flag/rtl/clock_gate.v",
    "build/eco/flag/rtl/config_ring.v",
    "build/eco/flag/rtl/context_file.v",
    "build/eco/flag/rtl/core_config.v",
    "build/eco/flag/rtl/fomalhaut_icp.v",
    "build/eco/flag/rtl/map_loader.v",
    "build/eco/flag/rtl/multiply_rows.v",
    "build/eco/flag/rtl/normal_equation_unit.v",
    "build/eco/flag/rtl/point_intake.v",
    "build/eco/flag/rtl/point_path.v",
    "build/eco/flag/rtl/pose_transform.v",
    "build/eco/flag/rtl/query_scheduler.v",
    "build/eco/flag/rtl/reorder_buffer.v",
    "build/eco/flag/rtl/reset_sync.v",
    "build/eco/flag/rtl/result_path.v",
    "build/eco/flag/rtl/retire_unit.v",
    "build/eco/flag/rtl/rotating_picker.v",
    "build/eco/flag/rtl/search_core.v",
    "build/eco/flag/rtl/search_lane.v",
    "build/eco/flag/rtl/slot_allocator.v",
    "build/eco/flag/rtl/square_rows.v",
    "build/eco/flag/rtl/sram_split.v",
    "build/eco/flag/rtl/sram_surfel.v",
    "build/eco/flag/rtl/status_sender.v",
    "build/eco/flag/rtl/sum_output.v",
    "build/eco/flag/rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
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
      "build/eco/flag/tb/stream_source.sv",
      "build/eco/flag/tb/fomalhaut_icp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/flag/tests/cases"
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
  "model": "build/eco/flag/model/icp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_1g5.sdc",
      "constraints/shift_1g5.sdc"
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
