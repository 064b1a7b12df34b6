{
  "top": "hpxl_part",
  "files": [
    "rtl/hpxl_pkg.sv",
    "rtl/hpxl_rst.sv",
    "rtl/hpxl_cg.sv",
    "rtl/hpxl_rf_cg.sv",
    "rtl/hpxl_rf_64x64.sv",
    "rtl/hpxl_rf_128x64.sv",
    "rtl/hpxl_rf_32x46.sv",
    "rtl/part_lane.sv",
    "rtl/part_reset_seen.sv",
    "rtl/part_inq.sv",
    "rtl/part_sb.sv",
    "rtl/part_planes.sv",
    "rtl/part_expand.sv",
    "rtl/part_launch.sv",
    "rtl/hpxl_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hpxl_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/hpxl_sync.sv",
      "rtl/hpxl_align.sv",
      "rtl/hpxl_ring.sv",
      "rtl/hpxl_steer.sv",
      "rtl/hpxl_spine.sv",
      "rtl/hpxl_apb.sv",
      "rtl/hpxl_top.sv",
      "model/hpxl_model_pkg.sv",
      "tb/hpxl_tb_quad.sv",
      "tb/hpxl_tb_scoreboard.sv",
      "tb/hpxl_tb_traffic.sv",
      "tb/hpxl_tb_shader.sv",
      "tb/hpxl_tb_rast.sv",
      "tb/hpxl_tb_apb.sv",
      "tb/hpxl_tb_board.sv",
      "tb/hpxl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=modes",
      "+test=overlap",
      "+test=rowwalk",
      "+test=tilesize",
      "+test=withhold",
      "+test=clkreset",
      "+test=apbreset",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hpxl_model_pkg.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/hpxl_part/config.mk", "sdc": ["constraints/hpxl_part.func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
