# Treehopper-SQ sign-off, common to both power workloads

design = "design.json"

# Allow each tool six times its default time. The constraint audit of one
# mode and corner took 56 minutes of a 60-minute limit on release 1.0, and
# ran out of it on a run that shared the machine.
patience = 6

[files]
synth = "build/treehopper_sq/synth.v"
def = "build/treehopper_sq/final.def"
gds = "build/treehopper_sq/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Drivers and loads of the interface specification, and the test ports'
# budgets, 40% of test_clk, in the test modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Register files, with models of their own pins
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join chains of groups that shift on different test-clock edges"

[[rebuilt]]
committed = "signoff/bumps.toml"
built = "build/treehopper_sq/bumps.toml"

[[rebuilt]]
committed = "signoff/bumps_worst.toml"
built = "build/treehopper_sq/bumps_worst.toml"

# Register-port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_ack", "u_rp_bridge.reg_request", "u_regs.reg_in_reset"]
reason = "the request, acknowledge and core in-reset levels of the four-phase handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.reg_error"]
reason = "held in the core while the acknowledge is high; the port loads them on the edge where its acknowledge synchronizer first shows it"

[[crossing]]
scheme = "qualified"
from = ["u_rp_bridge.reg_write", "u_rp_bridge.reg_addr", "u_rp_bridge.reg_wdata"]
reason = "held by the port while its request is high; the core uses them only once its request synchronizer shows the request"
