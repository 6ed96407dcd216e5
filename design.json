{
  "top": "rtu_top",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/common/rtu_clock_gate.sv",
    "rtl/tile/box_test.sv",
    "rtl/tile/fp24_add_order.sv",
    "rtl/tile/fp24_add_sum.sv",
    "rtl/tile/fp24_from_fp32.sv",
    "rtl/tile/fp24_late_carry_add.sv",
    "rtl/tile/fp24_leading_zeros.sv",
    "rtl/tile/fp24_mul.sv",
    "rtl/tile/fp24_mul_round.sv",
    "rtl/tile/fp24_pack.sv",
    "rtl/tile/fp24_plane_operand.sv",
    "rtl/tile/kill_reclaim.sv",
    "rtl/tile/leaf_expander.sv",
    "rtl/tile/node_buffer.sv",
    "rtl/tile/ray_regfile.sv",
    "rtl/tile/short_stack.sv",
    "rtl/tile/tile_credit.sv",
    "rtl/tile/traversal_ctrl.sv",
    "rtl/tile/work_export.sv",
    "rtl/tile/rtu_tile.sv",
    "rtl/common/rtu_reset_sync.sv",
    "rtl/common/rtu_sync.sv",
    "rtl/top/rtu_ahb_slave.sv",
    "rtl/top/rtu_ctrl_crossing.sv",
    "rtl/top/rtu_node_arbiter.sv",
    "rtl/top/rtu_ray_control.sv",
    "rtl/top/rtu_result_queue.sv",
    "rtl/top/rtu_round_robin.sv",
    "rtl/top/rtu_scan_end.sv",
    "rtl/top/rtu_spine_pipe.sv",
    "rtl/top/rtu_tri_arbiter.sv",
    "rtl/top/rtu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtu_tb",
    "files": [
      "tb/rtu_tb_pkg.sv",
      "tb/rtu_tb_hold_check.sv",
      "tb/rtu_tb_intersect.sv",
      "tb/rtu_tb_node_cache.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=double_hit",
      "+test=kill_reinstall",
      "+test=overflow",
      "+test=donation",
      "+test=slow_cache",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=axis",
      "+test=boxes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bvh.py",
  "macros": [
    "rtu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_top/settings.tcl",
    "sdc": [
      "constraints/rtu_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
