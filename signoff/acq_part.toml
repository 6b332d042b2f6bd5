# acq_part sign-off

include = "signoff/acq_part.limits.toml"
design = "designs/acq_part.json"

[files]
synth = "build/flow/acq_part/synth/acq_part.v"
def = "build/flow/acq_part/orfs/results/ihp-sg13g2/acq_part/base/6_final.def"
gds = "build/flow/acq_part/orfs/results/ihp-sg13g2/acq_part/base/6_final.gds"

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
# The snapshot SRAM is the top's, named here because the partition is tested inside the top's bench.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Segment sums
# Each 16-bit half of ss_data is sign-extended from 11 bits, since a segment sum lies within -768 to 768, so the
# partition reads bits 10:0 of each half and leaves the copies of the sign unread.
[[allow]]
what = "unread_input"
names = ["ss_data[11]", "ss_data[12]", "ss_data[13]", "ss_data[14]", "ss_data[15]",
         "ss_data[27]", "ss_data[28]", "ss_data[29]", "ss_data[30]", "ss_data[31]"]
reason = "sign copies: each half of a segment sum is sign-extended from 11 bits and read as bits 10:0"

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
