{
 "top": "livorno_cs",
 "files": [
  "build/rel15/src/rtl/cs_pkg.sv",
  "build/rel15/src/rtl/cs_antenna.sv",
  "build/rel15/src/rtl/cs_apb_regs.sv",
  "build/rel15/src/rtl/cs_chan_est.sv",
  "build/rel15/src/rtl/cs_clock_gate.sv",
  "build/rel15/src/rtl/cs_combine.sv",
  "build/rel15/src/rtl/cs_fft128.sv",
  "build/rel15/src/rtl/cs_fine_timing.sv",
  "build/rel15/src/rtl/cs_fwd_pipe.sv",
  "build/rel15/src/rtl/cs_history.sv",
  "build/rel15/src/rtl/cs_lane.sv",
  "build/rel15/src/rtl/cs_mbist.sv",
  "build/rel15/src/rtl/cs_mbist_ctrl.sv",
  "build/rel15/src/rtl/cs_metric.sv",
  "build/rel15/src/rtl/cs_peak.sv",
  "build/rel15/src/rtl/cs_pss_coeff.sv",
  "build/rel15/src/rtl/cs_readback.sv",
  "build/rel15/src/rtl/cs_report.sv",
  "build/rel15/src/rtl/cs_reset_sync.sv",
  "build/rel15/src/rtl/cs_ring.sv",
  "build/rel15/src/rtl/cs_rotator.sv",
  "build/rel15/src/rtl/cs_sample_in.sv",
  "build/rel15/src/rtl/cs_sample_stage.sv",
  "build/rel15/src/rtl/cs_sram_256x32.sv",
  "build/rel15/src/rtl/cs_sss_gen.sv",
  "build/rel15/src/rtl/cs_sss_match.sv",
  "build/rel15/src/rtl/cs_sync.sv",
  "build/rel15/src/rtl/cs_tap.sv",
  "build/rel15/src/rtl/cs_track.sv",
  "build/rel15/src/rtl/livorno_cs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.51,
   "target_ns": 6.51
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
   "build/rel15/src/tb/cs_tb_forward.sv",
   "build/rel15/src/tb/cs_tb_report_sink.sv",
   "build/rel15/src/tb/livorno_cs_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cycles_per_sample=40",
   "+test=multicell +cycles_per_sample=40",
   "+test=skew+lanes+cotimed +cycles_per_sample=40",
   "+test=aligned+fraction +cycles_per_sample=40",
   "+test=track +cycles_per_sample=40",
   "+test=tap+track_loop +cycles_per_sample=40",
   "+test=mbist_reset+registers+resets+crossing+cosited +cycles_per_sample=40",
   "+test=track_off +cycles_per_sample=40",
   "+test=track_switch +cycles_per_sample=40",
   "+test=track_mbist +cycles_per_sample=40",
   "+test=restart+restart_phases+sharing +cycles_per_sample=40",
   "+test=track_off_wait+track_mbist_job+drift_lead +cycles_per_sample=40"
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
  "config": "flow/livorno_cs153/config.mk",
  "sdc": [
   "constraints/livorno_cs153.sdc"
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
