{
  "top": "skagway_opd",
  "files": [
    "rtl/opd_sync.sv",
    "rtl/opd_reset_sync.sv",
    "rtl/opd_clock_gate.sv",
    "rtl/opd_sram_256x128.sv",
    "rtl/opd_sram_64x28.sv",
    "rtl/opd_regfile_64x64.sv",
    "rtl/opd_ingest.sv",
    "rtl/opd_sample_port.sv",
    "rtl/opd_detector.sv",
    "rtl/opd_fft_sched.sv",
    "rtl/opd_fft_lane.sv",
    "rtl/opd_combiner.sv",
    "rtl/opd_deinterleaver.sv",
    "rtl/opd_viterbi.sv",
    "rtl/opd_sig_check.sv",
    "rtl/opd_classifier.sv",
    "rtl/opd_cascade.sv",
    "rtl/opd_config.sv",
    "rtl/opd_ring_node.sv",
    "rtl/skagway_opd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10,    "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "opd_tb",
    "files": ["tb/opd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 42,
    "plusargs": ["+test=workload,line_rate,min_spacing,late_alone,late_four,lost_lsig,weak_four",
                 "+test=formats", "+test=cfo_noise,edge_exit", "+test=latency",
                 "+test=tones,extra_soft,acs_tie", "+test=verdict_clear", "+test=reset_main", "+test=reset_ring",
                 "+test=ring", "+test=cascade,limits,clock_stop", "+test=levels,weak_late_four,weak_late_alone",
                 "+test=ring_frames,reset_edges,reset_short"]
  },
  "spec": "doc/specification.rst",
  "model": "model/opd_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/opd_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
