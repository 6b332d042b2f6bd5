# acq_top sign-off

include = ["signoff/acq_top.limits.toml", "signoff/acq_top_common.toml"]
design = "design.json"

[files]
synth = "build/flow/acq_top/synth/acq_top.v"
def = "build/flow/acq_top/orfs/results/ihp-sg13g2/acq_top/base/6_final.def"
gds = "build/flow/acq_top/orfs/results/ihp-sg13g2/acq_top/base/6_final.gds"

# Pass-through pin order
# doc/pin_order.rst is the committed copy of the table that make pin-order writes from the final DEF.
[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/flow/acq_top/pin_order.rst"
