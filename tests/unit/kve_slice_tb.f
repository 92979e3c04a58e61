tests/unit/kve_slice_tb.sv
rtl/kve_fifo.sv
rtl/kve_mbist.sv
rtl/kve_sram_256x128.sv
rtl/kve_slice_compare.sv
rtl/kve_slice_lru.sv
rtl/kve_slice_forward.sv
rtl/kve_slice_pipe.sv
rtl/kve_slice_response.sv
rtl/kve_slice_sweep.sv
rtl/kve_slice.sv
models/kve_sram_fault_pkg.sv
models/fakeram_256x128.sv
