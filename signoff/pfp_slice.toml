include = ["signoff/pfp_slice.limits.toml", "signoff/pfp_slice.crossings.toml"]
design = "designs/pfp_slice.json"
patience = 4

[files]
synth = "build/pfp_slice/synth/pfp_slice.v"
def = "build/pfp_slice/final/pfp_slice.def"
gds = "build/pfp_slice/final/pfp_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfp_slice.func.sdc"]

[[mode]]
name = "memtest"
sdc = ["constraints/pfp_slice.memtest.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfp_slice.shift.sdc"]

# the strip registers of the top drive and load every slice port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/pfp_fault_pkg.sv", "rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/pfp_fault_pkg.sv", "rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# the slice's share of each register-to-register path through its ports, derived in the budgets document
[[timing.port]]
name = "*"
modes = ["func", "memtest"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[allow]]
what = "constant_output"
names = ["cpl_status[1]"]
reason = "completion status 2 and 3 are never sent, so the upper status bit is always 0"

# the activity that gives power and IR drop: the bench's workload run, or its memory-test run as a second variant
# (-D activity=memory_test)
[vars]
activity = "workload"

# the workload run measures its requester sets after its own traffic, so its power window ends where that
# traffic ends; the memory-test run prints the same figure at its end
[power]
workload = "test=$activity"
to_ns = "power_end_ns"
