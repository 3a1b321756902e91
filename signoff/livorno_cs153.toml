# Livorno-CS top level, 153.6 MHz grade: release 1.4's RTL with the grade's own patch of mends (eco/rtl15.patch), laid
# out at 6.510 ns in release 1.1's die, with the grade's partition
include = ["signoff/livorno_cs153.limits.toml", "signoff/livorno_cs153.power.toml"]
design = "designs/livorno_cs153.json"

# The top holds four partitions and five times their area, so every tool gets four times its time-out
patience = 4

# Against release 1.1's routed top: the outline stays, since the chip keeps the block's slot
[frozen]
start = "build/livorno_cs/flow/results/ihp-sg13g2/livorno_cs/base/6_final.def"
keep = ["outline"]
reason = "the chip keeps the block's slot, so the grade's top keeps release 1.1's die"

[files]
synth = "build/livorno_cs153/synth/livorno_cs.v"
def = "build/livorno_cs153/flow/results/ihp-sg13g2/livorno_cs/base/6_final.def"
gds = "build/livorno_cs153/flow/results/ihp-sg13g2/livorno_cs/base/6_final.gds"

# Modes: the constraints pick their case analysis from the mode's name
[[mode]]
name = "func"
sdc = ["constraints/livorno_cs153.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/livorno_cs153.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/livorno_cs153.sdc"]

# FFT buffer, channel estimate and result SRAMs, and the partitions' rings
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The grade's antenna partition, from its own layout and its own sign-off run
[[macro]]
name = "cs_antenna"
lef = "build/cs_antenna153/views/cs_antenna.lef"
gds = "build/cs_antenna153/flow/results/ihp-sg13g2/cs_antenna/base/6_final.gds"
lib = { slow = "build/cs_antenna153/views/cs_antenna_slow.lib", typical = "build/cs_antenna153/views/cs_antenna_typ.lib", fast = "build/cs_antenna153/views/cs_antenna_fast.lib" }
report = "build/signoff/cs_antenna153/report.json"

# APB inputs that the register block does not need (interface specification, Registers)
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave follows the transfer from PSEL alone: it samples the setup phase and raises PREADY no earlier than the access phase that always follows, so PENABLE carries nothing it uses"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "protection attributes are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[3]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no RW register has a field above bit 23, so the fourth byte lane of a write changes nothing"

# Scan chains of the top's own flops are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place; the RTL ties the top's own scan_out bits low"

# Each partition takes the raw rst_n and releases it through its own cs_reset_sync, which the partition's own
# sign-off checks; at this level the partition is a macro, so the pin is the end of the crossing
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_antenna*.rst_n"]
modes = ["func", "mbist"]
reason = "partition reset pin: released inside the partition by its own reset synchronizer"

# scan_in reaches a partition's chain only through the scan multiplexers inside it, which scan_en holds on the
# functional input outside shift; the partition's view times the pin against clk regardless
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_antenna*.scan_in"]
modes = ["func", "mbist"]
reason = "test input, not selected in func or mbist: scan_en is 0 there and the tester holds scan_in still"

# Resets: asynchronous assert, released through each domain's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "fwd_rst_n"]
modes = ["func", "mbist"]
reason = "outside pins, each released through cs_reset_sync in its own domain"

# The TAP takes trst_n straight, as IEEE 1149.1 has it, and leaves reset with tck stopped
[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "TAP reset per IEEE 1149.1: asserted and released while tck is stopped, so no release synchronizer"

# In scan shift test_mode bypasses every reset synchronizer and the tester holds the resets released
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "fwd_rst_n", "trst_n"]
modes = ["shift"]
reason = "test_mode routes the resets straight to the flops, static while the chains shift"

# APB to core: four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_p", "u_apb_regs.ack_c", "u_apb_regs.ready_c"]
reason = "request and acknowledge of the APB handshake, each through cs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_*", "u_apb_regs.resp_*"]
reason = "address, write data and strobes are loaded only as the request rises and the response only as the acknowledge rises, and neither has a reset, so under presetn, rst_n or neither they hold still from the request until the acknowledge returns"

# TAP and MBIST controller: the start request into clk, its acknowledge back into tck, and the status into tck,
# each bit through its own cs_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_req", "u_mbist_ctrl.u_tap_sync.q"]
reason = "MBIST start request from the TAP and its acknowledge, four-phase level signals"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.busy", "u_mbist_ctrl.done", "u_mbist_ctrl.fail", "u_mbist_ctrl.refused"]
reason = "MBIST status into the tck domain, quasi-static: the fail bits settle 9 cycles before done rises"

# Release 1.3's locked bench at the grade's 6.510 ns with its own twelve runs: 36 cycles a sample, so every cycle of a
# run is as at 138.24 MHz. It counts in the coverage and mutant checks, and make locked-bench-153 runs it as the bench
# and gate-level bench of its own configurations. It reads its fine timing fractions and the restart run's report
# from files that the model writes beside the lanes and restart cases.
[[extra_bench]]
top = "livorno_cs_tb"
files = [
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

# Faults planted in the RTL, each caught by the testbench run that covers its risk
# Forward bus one stage too deep
[[fault]]
patch = "tests/faults/forward_three_stages.patch"
build = "make rel15-src"
fails = "bench:run/test=workload,cycles_per_sample=40"

# TAP reset through a release synchronizer (design review S4)
[[fault]]
patch = "tests/faults/tap_reset_sync.patch"
build = "make rel15-src"
fails = "bench:run/test=tap+track_loop,cycles_per_sample=40"

# 35-cycle sample slot (design review S1)
[[fault]]
patch = "tests/faults/slot_35_cycles.patch"
build = "make rel15-src"
fails = "bench:run/test=aligned+fraction,cycles_per_sample=40"

# Channel estimate SRAM left out of MBIST
[[fault]]
patch = "tests/faults/mbist_skip_sram.patch"
build = "make rel15-src"
fails = "bench:run/test=track,cycles_per_sample=40"

# Candidate copy overwritten while in use (design review S2)
[[fault]]
patch = "tests/faults/candidate_overwrite.patch"
build = "make rel15-src"
fails = "bench:run/test=aligned+fraction,cycles_per_sample=40"

# Power enters only at the five VDD and five VSS taps on TopMetal2: [power] sources are written by the floorplan
# (flow/livorno_cs/taps.tcl) of the grade's top into signoff/livorno_cs153.power.toml, and `make check-taps-153` compares them with the layout.
