{
  "top": "adonara_sc",
  "files": [
    "rtl/asc_sync.v",
    "rtl/asc_reset_sync.v",
    "rtl/asc_clock_gate.v",
    "rtl/asc_sram_1024x64.v",
    "rtl/asc_sram_512x64.v",
    "rtl/asc_async_fifo.v",
    "rtl/asc_vin.v",
    "rtl/asc_vout.v",
    "rtl/asc_csr.v",
    "rtl/asc_field_ctrl.v",
    "rtl/asc_fs_port.v",
    "rtl/asc_lb_port.v",
    "rtl/asc_line_store.v",
    "rtl/asc_coef_store.v",
    "rtl/asc_motion.v",
    "rtl/asc_interp.v",
    "rtl/adonara_sc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "cfg_clk", "period_ns": 20, "target_ns": 20},
    {"port": "vin0_clk", "period_ns": 37.037, "target_ns": 37.037},
    {"port": "vin1_clk", "period_ns": 37.037, "target_ns": 37.037},
    {"port": "vout_clk", "period_ns": 37.037, "target_ns": 37.037}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "vin0_rst_n", "active": "low", "sync": false},
    {"port": "vin1_rst_n", "active": "low", "sync": false},
    {"port": "vout_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "adonara_sc_tb",
    "files": [
      "tb/asc_tb_pkg.sv",
      "tb/asc_tb_field_store.sv",
      "tb/asc_tb_csr_host.sv",
      "tb/asc_tb_video_source.sv",
      "tb/asc_tb_video_sink.sv",
      "tb/asc_tb_reference.sv",
      "tb/adonara_sc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "defines": ["FUNCTIONAL"],
    "plusargs": [
      "+test=workload",
      "+test=conv625",
      "+test=conv525",
      "+test=motion",
      "+test=coef_race",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_vin",
      "+test=reset_vout",
      "+test=stalls",
      "+test=errors",
      "+test=disable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/converter.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/adonara_sc_func.sdc"]},
  "goal": {"figure": "bench_output_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
