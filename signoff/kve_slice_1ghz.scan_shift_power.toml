include = "signoff/kve_slice_1ghz.toml"
name = "kve_slice_1ghz-scan_shift_power"

# Random words through every chain at the tester's 100 MHz, taken over the shift alone. The bench runs clk at
# 10 ns itself, as the scan_shift constraints do. The top's scan-shift run takes each slice's power from this run
# only if it has read the GDS, so it runs with LVS: --only power,ir,lvs.
[power]
workload = "+test=scan_shift_power"
mode = "scan_shift"
from_ns = "scan_start_ns"
to_ns = "scan_end_ns"
