# acq_top search stop ECO sign-off

include = ["signoff/acq_top.limits.toml", "signoff/acq_top_common.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/acq_top.v"
def = "build/flow/acq_top/orfs/results/ihp-sg13g2/acq_top/eco/6_final.def"
gds = "build/flow/acq_top/orfs/results/ihp-sg13g2/acq_top/eco/6_final.gds"

# Release database
# The ECO adds its cells to the routed top of release 1.1 and keeps every cell, pin and port of it in place.
[frozen]
start = "build/flow/acq_top/orfs/results/ihp-sg13g2/acq_top/base/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "ports"]
reason = "the search stop is an ECO on the routed top of release 1.1"

# Pass-through pin order, the release's
[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/flow/acq_top_eco/pin_order.rst"

# Size of the change
# The change's estimate is 60 to 120 new cells (Search stop ECO plan, section Sizes): 120 is the ceiling on cells
# added, hold and repair buffers included. Each new cell joins about three nets, and each buffer splits one, so
# 120 cells touch at most about 400 nets. No cell of the release may move or go.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "nets_rerouted"
max = 400
