include = "signoff/boreray_kve_1ghz.toml"
name = "boreray_kve_1ghz-scan_shift_power"

# Random words through every chain at the tester's 100 MHz, taken over the shift alone. Each slice must count with
# the slice's scan-shift run, which the run names:
# -D slice_run=build/signoff_power_1ghz/kve_slice_1ghz_scan_shift.
[power]
workload = "+test=scan_shift_power"
mode = "scan_shift"
from_ns = "scan_start_ns"
to_ns = "scan_end_ns"
