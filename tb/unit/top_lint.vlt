`verilator_config
// Scan chains 0 to 3 are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/acq_top.sv" -match "*scan_in*"
