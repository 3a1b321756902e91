{
 "top": "livorno_cs",
 "files": [
  "rtl/cs_pkg.sv",
  "rtl/cs_antenna.sv",
  "rtl/cs_apb_regs.sv",
  "rtl/cs_chan_est.sv",
  "rtl/cs_clock_gate.sv",
  "rtl/cs_combine.sv",
  "rtl/cs_fft128.sv",
  "rtl/cs_fine_timing.sv",
  "rtl/cs_fwd_pipe.sv",
  "rtl/cs_history.sv",
  "rtl/cs_lane.sv",
  "rtl/cs_mbist.sv",
  "rtl/cs_mbist_ctrl.sv",
  "rtl/cs_metric.sv",
  "rtl/cs_peak.sv",
  "rtl/cs_pss_coeff.sv",
  "rtl/cs_readback.sv",
  "rtl/cs_report.sv",
  "rtl/cs_reset_sync.sv",
  "rtl/cs_ring.sv",
  "rtl/cs_rotator.sv",
  "rtl/cs_sample_in.sv",
  "rtl/cs_sample_stage.sv",
  "rtl/cs_sram_256x32.sv",
  "rtl/cs_sss_gen.sv",
  "rtl/cs_sss_match.sv",
  "rtl/cs_sync.sv",
  "rtl/cs_tap.sv",
  "rtl/cs_track.sv",
  "rtl/livorno_cs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.233,
   "target_ns": 7.233
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "fwd_clk",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "fwd_rst_n",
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
  "top": "livorno_cs_tb",
  "files": [
   "tb/cs_tb_forward.sv",
   "tb/cs_tb_report_sink.sv",
   "tb/livorno_cs_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=multicell",
   "+test=skew",
   "+test=lanes",
   "+test=aligned",
   "+test=track",
   "+test=tap",
   "+test=resets",
   "+test=registers"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/chain.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "cs_antenna"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/livorno_cs/config.mk",
  "sdc": [
   "constraints/livorno_cs.sdc"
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
