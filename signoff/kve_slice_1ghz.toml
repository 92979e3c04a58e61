# The 1 GHz grade of the slice, first judged on the released slice's layout and views: the grade's own folder
# is used only if that layout cannot serve, such as -D slice=build/kve_slice_1ghz.
include = "signoff/kve_slice_1ghz.limits.toml"
design = "designs/kve_slice_1ghz.json"

# A run on an earlier layout names it, such as -D layout=place.
[vars]
layout = "final"
slice = "build/kve_slice"

[files]
synth = "$slice/synth.v"
def = "$slice/$layout.def"
gds = "$slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kve_slice_1ghz.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/kve_slice.scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/kve_slice.scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kve_slice_1ghz.mbist.sdc"]

# PORT BUDGETS
# The boundary is registered on both sides. The sending level has the first 40% of the cycle and the receiving
# level the other 60%, so inputs arrive at 40% and outputs leave by 40% (60% outside).
[[timing.port]]
name = ["scan_*"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SLICE BENCH
# The top's bench reaches the slice only through the top's pipeline, so the slice's own bench adds the
# forwarding distances, held response credits and a BIST run with a stuck meta bit.
[[extra_bench]]
top = "kve_slice_tb"
files = ["tests/unit/kve_slice_tb.sv"]
plusargs = ["+verilator+rand+reset+2", "+expect_fail=16 +kve_stuck_macro=u_sram_meta +kve_stuck_bit=3"]

# MACROS
# Each SRAM model reads the bench's stuck-bit plant from kve_sram_fault_pkg, so the package comes first.
[[macro]]
name = "fakeram_256x128"
model = ["models/kve_sram_fault_pkg.sv", "models/fakeram_256x128.sv"]

# The bench is the top's, whose staging and list-context SRAMs need their models too.
[[macro]]
name = "fakeram7_64x256"
model = ["models/kve_sram_fault_pkg.sv", "models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/kve_sram_fault_pkg.sv", "models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the segments are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch ends each scan segment, so that the next segment may be clocked late"

[[allow]]
what = "unread_input"
names = ["req_length[4]", "test_mode"]
reason = "lengths of 1 to 16 are kept as their low four bits less one, and the slice has no test-mode logic because the top holds its reset released"

# OUTLINE
# The locked limits hold the outline's area. Its width and height stand here as well, so that a change of
# aspect at the same area is seen too. Release 1.2 sizes the width at 56% of what placement holds.
[[goal]]
figure = "die_width_um"
min = 109.943
max = 109.945

[[goal]]
figure = "die_height_um"
min = 170.639
max = 170.641

# WORKLOAD POWER
# The locked limits hold the grade to the 900 MHz grade's envelope, 18.0 mW at the workload.
