include = "signoff/pfp_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/pfp_top/synth/pfp_top.v"
def = "build/pfp_top/final/pfp_top.def"
gds = "build/pfp_top/final/pfp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfp_top.func.sdc"]

[[mode]]
name = "memtest"
sdc = ["constraints/pfp_top.memtest.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfp_top.shift.sdc"]

# the root ports, the mesh stop and the APB master drive and load every port alike
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[macro]]
name = "pfp_slice"
lef = "build/pfp_slice/views/pfp_slice_routed.lef"
gds = "build/pfp_slice/final/pfp_slice.gds"
lib = { slow = "build/pfp_slice/views/pfp_slice_routed_ss.lib", typical = "build/pfp_slice/views/pfp_slice_routed_tt.lib", fast = "build/pfp_slice/views/pfp_slice_routed_ff.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
reason = "asynchronous resets at the pins, each synchronised in its own domain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from the APB clock's flops to the core clock's"

[[allow]]
what = "constant_output"
names = ["rp*_cpl_status[1]"]
reason = "completion status 2 and 3 are never sent, so the upper status bit is always 0"

# the activity that gives power and IR drop: the bench's workload run, or its memory-test run as a second variant
# (-D activity=memory_test)
[vars]
activity = "workload"

[power]
workload = "test=$activity"

# the scan ports carry nothing in the functional modes, where an outside register half a period away drives and
# takes them
[[timing.port]]
name = "scan_*"
modes = ["func", "memtest"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port while shifting, at 40% of the scan clock's period on either side, which leaves 2 ns to the paths that
# test mode opens straight from a pin to a pin, such as preset_n through the reset bypass to apb_pready
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
