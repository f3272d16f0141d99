include = "signoff/pfp_top.limits.toml"
design = "design.json"
patience = 12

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
reason = "asynchronous resets at the pins, each synchronised with asynchronous assertion in both domains"

# the APB bridge's four-phase handshake: the request and the acknowledge are each synchronised into the other
# domain, and the address, write data and read data are held still while the synchronised request or acknowledge
# that selects them is high
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_q", "u_apb_bridge.ack_q"]
reason = "the handshake's request and acknowledge, each through two flops in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "the core domain's reset state, which holds pready low in the APB domain, through two flops there"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_wdata", "u_apb_bridge.access_word", "u_apb_bridge.access_write"]
reason = "held by the APB side from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.rdata_q", "u_apb_bridge.error_q"]
reason = "held by the core side from before the acknowledge rises until the request falls"

# the scan inputs have no setup check in the functional modes, so they count as asynchronous there, but scan_en
# holds every chain still and each slice's first scan flops take their functional input
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
reason = "with scan_en at 0 no register takes a scan input in the functional modes, as the slice's equivalence check proves"

# the slice drives bit 1 of each completion status as a constant 0, since status 2 and 3 are never sent, so its
# timing view has no arc for that pin and the pin looks asynchronous
[[crossing]]
scheme = "static"
from = ["u_slice_*.cpl_status[1]"]
reason = "a constant 0 from every slice, with no arc in the slice's timing view"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from the APB clock's flops to the core clock's"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, and the byte address's bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 15: MBIST_TIMEOUT holds bits 15:0 and CONTROL bits 1:0"

# the activity that gives power and IR drop: the bench's workload run, or its memory-test run as a second variant
# (-D activity=memory_test)
[vars]
activity = "workload"

# the workload run measures its requester sets after its own traffic, so its power window ends where that
# traffic ends; the memory-test run prints the same figure at its end
[power]
workload = "test=$activity"
to_ns = "power_end_ns"

# every port while shifting, at 40% of the scan clock's period on either side, which leaves 2 ns to the paths that
# test mode opens straight from a pin to a pin, such as preset_n through the reset bypass to apb_pready
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the requester sets of the workload run (design plan, section Stream hash)
[[goal]]
figure = "bench_root_port_endpoints_rate"
min = 1.60

[[goal]]
figure = "bench_endpoint_functions_rate"
min = 1.99

[[goal]]
figure = "bench_switch_endpoints_rate"
min = 1.99

[[goal]]
figure = "bench_ari_functions_rate"
min = 1.99
