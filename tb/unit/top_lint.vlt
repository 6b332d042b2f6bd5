`verilator_config
// Scan chains 0 to 3 are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/acq_top.sv" -match "*scan_in*"
// The stream reset state is both an asynchronous reset and the input of the synchronizers that carry it
lint_off -rule SYNCASYNCNET -file "*rtl/acq_top.sv" -match "*stream_core_rst_n*"
