{
  "top": "whitchurch_hdr",
  "files": [
    "rtl/hdr_pkg.sv",
    "rtl/hdr_filter_pkg.sv",
    "rtl/hdr_stage_pkg.sv",
    "rtl/hdr_clock_gate.sv",
    "rtl/hdr_reset_sync.sv",
    "rtl/hdr_sram.sv",
    "rtl/hdr_regs.sv",
    "rtl/hdr_reciprocal.sv",
    "rtl/hdr_guided_filter.sv",
    "rtl/hdr_filter_output.sv",
    "rtl/hdr_delay_line.sv",
    "rtl/hdr_word_fetch.sv",
    "rtl/hdr_word_gather.sv",
    "rtl/hdr_green_refine.sv",
    "rtl/hdr_color_refine.sv",
    "rtl/hdr_row_buffer.sv",
    "rtl/hdr_stream_in.sv",
    "rtl/hdr_stream_out.sv",
    "rtl/hdr_late_select.sv",
    "rtl/hdr_control.sv",
    "rtl/whitchurch_hdr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lite_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "whitchurch_hdr_tb",
    "files": ["sim/fakeram_256x128.v", "tb/whitchurch_hdr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=ratio_max +case=ratio_max",
      "+test=zero +case=zero",
      "+test=two_frames +case=two_frames",
      "+test=narrow +case=narrow",
      "+test=stalls +case=stalls +seed=1",
      "+test=compute_reset +case=compute_reset",
      "+test=lite_reset +case=lite_reset",
      "+test=registers +case=registers",
      "+test=errors +case=errors",
      "+test=disabled +case=disabled",
      "+test=random +case=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hdr_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/whitchurch_hdr.sdc"]},
  "goal": {"figure": "latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
