# acq_top release 2.2 ECO sign-off

include = ["signoff/acq_top.limits.toml", "signoff/acq_top_common.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/acq_top.v"
def = "build/flow/acq_top/orfs/results/ihp-sg13g2/acq_top/eco/6_final.def"
gds = "build/flow/acq_top/orfs/results/ihp-sg13g2/acq_top/eco/6_final.gds"

# Release database
# The ECO changes metal and vias alone on release 2.1's routed top: every cell, fill included, keeps its master,
# place and orientation, the clock tree, pins and ports stay as they are, and the TopMetal layers, which carry the
# supply straps and the partitions' supply connections, keep every wire and via.
[frozen]
start = "build/flow/acq_top/orfs/results/ihp-sg13g2/acq_top/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "the per-search cut count is a metal-only ECO on the spare cells of release 2.1's routed top"

# Pass-through pin order, the release's
[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/flow/acq_top_eco/pin_order.rst"

# Size of the change
# No cell may be added, removed, moved or resized. The change itself touches 47 nets: the 19 that its spares drive,
# the 8 next-state nets that leave the count's D pins, the 11 nets that gain a load and the 9 tie nets that its
# spares leave. The router also moves neighbours where a new wire needs their track, within the window of the change;
# runs/release-2.2.rst derives the ceiling of 500 from the trials: the change's 47 nets and up to 453 neighbours, a
# fifth over the most that a trial moved (376, eco2-27).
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
max = 500
