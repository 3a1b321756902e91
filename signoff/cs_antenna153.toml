# Antenna partition (cs_antenna), 153.6 MHz grade: release 1.4's RTL hardened again at 6.510 ns in release 1.1's
# outline, and placed four times by the grade's own top
include = "signoff/cs_antenna153.limits.toml"
design = "designs/cs_antenna153.json"

# Against release 1.4's routed partition: the outline stays, since the chip keeps the block's slot; pins may move
# inside their segment where the grade's top asks for it
[frozen]
start = "build/cs_antenna14/flow/results/ihp-sg13g2/cs_antenna/base/6_final.def"
keep = ["outline"]
reason = "the chip keeps the block's slot, so the grade's partition keeps release 1.1's outline"

[files]
synth = "build/cs_antenna153/synth/cs_antenna.v"
def = "build/cs_antenna153/flow/results/ihp-sg13g2/cs_antenna/base/6_final.def"
gds = "build/cs_antenna153/flow/results/ihp-sg13g2/cs_antenna/base/6_final.gds"

# Modes: the constraints pick their case analysis from the mode's name
[[mode]]
name = "func"
sdc = ["constraints/cs_antenna153.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cs_antenna153.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cs_antenna153.sdc"]

# Port budgets: every data port is registered at its pin, and each side of the boundary has half the period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Ring SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place; the RTL ties scan_out low"

# Reset: asynchronous assert, released through the partition's own reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "outside pin, released through cs_reset_sync"

# In scan shift test_mode bypasses the synchronizer and the tester holds rst_n released
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode routes rst_n straight to every flop reset, static while the chains shift"

# Release 1.3's locked bench at the grade's 6.510 ns with its own twelve runs: 36 cycles a sample, so every
# cycle of a run is as at 138.24 MHz
[[extra_bench]]
top = "livorno_cs_tb"
files = [
  "build/rel15/src/rtl/cs_apb_regs.sv",
  "build/rel15/src/rtl/cs_chan_est.sv",
  "build/rel15/src/rtl/cs_combine.sv",
  "build/rel15/src/rtl/cs_fft128.sv",
  "build/rel15/src/rtl/cs_fine_timing.sv",
  "build/rel15/src/rtl/cs_fwd_pipe.sv",
  "build/rel15/src/rtl/cs_mbist_ctrl.sv",
  "build/rel15/src/rtl/cs_peak.sv",
  "build/rel15/src/rtl/cs_readback.sv",
  "build/rel15/src/rtl/cs_report.sv",
  "build/rel15/src/rtl/cs_sample_stage.sv",
  "build/rel15/src/rtl/cs_sss_gen.sv",
  "build/rel15/src/rtl/cs_sss_match.sv",
  "build/rel15/src/rtl/cs_tap.sv",
  "build/rel15/src/rtl/cs_track.sv",
  "build/rel15/src/rtl/livorno_cs.sv",
  "build/eco13/src/tb/cs_tb_forward.sv",
  "build/eco13/src/tb/cs_tb_report_sink.sv",
  "build/eco13/src/tb/livorno_cs_tb.sv"
]
plusargs = [
  "+test=workload",
  "+test=multicell",
  "+test=skew+lanes",
  "+test=aligned",
  "+test=track",
  "+test=tap",
  "+test=registers+resets",
  "+test=track_off",
  "+test=track_switch",
  "+test=track_mbist",
  "+test=restart+restart_phases",
  "+test=track_off_wait+track_mbist_job"
]
