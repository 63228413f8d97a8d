{
  "top": "txeq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_or.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/mem_tap.sv",
    "rtl/mem_capture.sv",
    "rtl/mem_obs.sv",
    "rtl/mem_twiddle.sv",
    "rtl/mem_response.sv",
    "rtl/txeq_occ.sv",
    "rtl/txeq_fir_csa.sv",
    "rtl/txeq_fir_booth.sv",
    "rtl/txeq_fir_slice.sv",
    "rtl/txeq_fir.sv",
    "rtl/txeq_taps.sv",
    "rtl/txeq_capture_fb.sv",
    "rtl/txeq_capture.sv",
    "rtl/txeq_corr_mac.sv",
    "rtl/txeq_corr.sv",
    "rtl/txeq_mem_access.sv",
    "rtl/txeq_regs.sv",
    "rtl/txeq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "dac_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fb_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ctl_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "dac_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fb_rst_n", "active": "low", "sync": false},
    {"port": "ctl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "txeq_tb",
    "files": ["tb/txeq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=taps", "+test=capture", "+test=meetings", "+test=resets", "+test=testmodes", "+test=control_reset"]
  },
  "spec": "doc/plan.rst",
  "model": "model/txeq_model.py",
  "macros": ["fakeram7_64x21", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
