tests/unit/kve_mbist_tb.sv
rtl/kve_mbist.sv
rtl/kve_sram_64x256.sv
rtl/kve_sram_128x64.sv
models/kve_sram_fault_pkg.sv
models/fakeram7_64x256.sv
models/fakeram7_128x64.sv
