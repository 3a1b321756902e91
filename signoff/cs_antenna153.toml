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

# Release 1.3's locked bench runs as an extra bench in the grade top's sign-off, and make locked-bench-153 runs it
# on this level's netlists as well
