# acq_top sign-off, parts shared by release 2.1 and the release 2.2 ECO

patience = 2

# Design rules
# The kit's extra rules run flat, one deck a process. On the release GDS (top-29) they took 43 minutes at four
# processes, the longest deck 29 minutes, and passed with no marker (runs/top-drc-extra.rst); the main deck alone
# took 24 minutes within the whole run. The 86 minutes without an end on top-24's layout were measured on a machine
# loaded with layout runs. A release checks every rule of the kit, so the top runs the extra decks too, with twice
# the tools' time-outs (patience, above).
[decks]
extra_rules = true

# Modes
[[mode]]
name = "func"
sdc = ["constraints/acq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top_shift.sdc"]

[timing]
max_fanout = 8

# Scan ports in the functional mode
# The chains are live there too; a partition's chain end leaves it 3.83 ns after the clock and crosses the
# spine, so the tester's side gets 3.0 ns.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Partition, from the views of its routed database
[[macro]]
name = "acq_part"
lef = "build/flow/acq_part/abstract/acq_part.lef"
gds = "build/flow/acq_part/orfs/results/ihp-sg13g2/acq_part/base/6_final.gds"
lib = { slow = "build/flow/acq_part/abstract/acq_part_slow.lib", typical = "build/flow/acq_part/abstract/acq_part_typ.lib", fast = "build/flow/acq_part/abstract/acq_part_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and the lockup latch are put in by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch of chain 0, where the chain passes from clk_fe to clk_core"

# Stream FIFO between clk_fe and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_fifo.read_gray", "u_front.u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_fifo.g_entry[*].stored"]
to = ["u_front.u_fifo.read_data"]
reason = "FIFO words, read only after the write pointer's Gray code has crossed, so each word stands still while it is read"

# Stream reset as seen in clk_core, into clk_fe
[[crossing]]
scheme = "reset"
from = ["u_resets.u_stream_core.stage2"]
reason = "the clk_core copy of the stream reset reaches clk_fe only through the two-flop synchronizer u_resets.u_core_live"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n"]
modes = ["shift"]
reason = "in test mode the synchronizers pass the resets straight through, and the tester drives them in step with the scan clocks"
