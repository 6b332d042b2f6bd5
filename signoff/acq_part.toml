# acq_part sign-off

include = "signoff/acq_part.limits.toml"
design = "designs/acq_part.json"

[files]
synth = "build/flow/acq_part/synth/acq_part.v"
def = "build/flow/acq_part/3_place.def"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/acq_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_part_shift.sdc"]

[timing]
max_fanout = 8

# Port budgets
# Every port is registered on both sides of the boundary; the outside gets 4.5 ns of the cycle.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout flow after synthesis"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the partition's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in test mode the synchronizer passes the reset straight through, and the tester drives it in step with the scan clock"
