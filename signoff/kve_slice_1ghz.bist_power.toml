include = "signoff/kve_slice_1ghz.toml"
name = "kve_slice_1ghz-bist_power"

# Every SRAM runs March C- at once at 1 GHz, and power is taken while RUNNING is high. The top's BIST run takes
# each slice's power from this run only if it has read the GDS, so it runs with LVS: --only power,ir,lvs.
[power]
workload = "+test=bist_power"
mode = "mbist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
