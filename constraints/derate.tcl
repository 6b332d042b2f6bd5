# Timing derates

# Set OCV and aging together
# A later set_timing_derate replaces an earlier one, so these are the combined factors: 5% OCV on cells and nets,
# plus 4% aging on every cell. Hold aging (4% late on capture-clock cells) is covered by the late cell factor.
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.09
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
