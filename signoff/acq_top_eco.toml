# acq_top release 2.2 ECO sign-off

include = ["signoff/acq_top.limits.toml", "signoff/acq_top_common.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/acq_top.v"
def = "build/flow/acq_top/orfs/results/ihp-sg13g2/acq_top/eco/6_final.def"
gds = "build/flow/acq_top/orfs/results/ihp-sg13g2/acq_top/eco/6_final.gds"

# Release database
# The ECO changes metal and vias alone on release 2.1's routed top: every cell, fill included, keeps its master,
# place and orientation, and the clock tree, pins and ports stay as they are.
[frozen]
start = "build/flow/acq_top/orfs/results/ihp-sg13g2/acq_top/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "the per-search cut count is a metal-only ECO on the spare cells of release 2.1's routed top"

# Pass-through pin order, the release's
[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/flow/acq_top_eco/pin_order.rst"

# Size of the change
# No cell may be added, removed, moved or resized. The change drives 18 nets of its own (the idle state, the cut and
# its buffered copy, seven inverted next states and eight new next states), adds loads to 5 (search_done, the two
# state bits, stream_live and the header term), takes the count's D pins off 8 and releases spare inputs from at most
# 12 tie nets (four in each of the three groups used): 43 nets (doc/layout.rst, section Release 2.2 ECO).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 43
