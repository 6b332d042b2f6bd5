`verilator_config

// The sum components lie within -768 to 768, so ss_data bits 31:27 and 15:11 are only sign copies
lint_off -rule UNUSEDSIGNAL -file "*rtl/acq_part.sv" -match "*'ss_data'*"

// The chains are stitched in the layout, after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/acq_part.sv" -match "*'scan_in'*"

// The segment buffer stores 22 bits of each 32-bit word
lint_off -rule UNUSEDSIGNAL -file "*rtl/acq_part.sv" -match "*'sum_read_data'*"

// Each FFT stage needs only some bits of its frame position
lint_off -rule UNUSEDSIGNAL -file "*rtl/part_fft.sv" -match "*_position'*"

// The arithmetic shift drops the low bits of the sums
lint_off -rule UNUSEDSIGNAL -file "*rtl/part_complex_multiply.sv" -match "*'sum_*"

// The memory wrapper leaves the write port's read data open
lint_off -rule PINCONNECTEMPTY -file "*rtl/acq_tp_mem.sv"

// The port assertion of the accumulator is disabled by the synchronized reset, which also resets registers
lint_off -rule SYNCASYNCNET -file "*rtl/acq_part.sv" -match "*'acq_part.rst_n'*"
