# Sign-off configuration of the pwg block
include = "signoff/pwg.limits.toml"
design = "design.json"
# about 115,000 placed cells: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/results/asap7/pwg/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pwg/base/6_final.odb"
gds = "build/flow/results/asap7/pwg/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pwg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pwg_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Register port crossings between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.xfer_req", "u_registers.xfer_ack"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_we", "u_cfg_port.hold_wdata", "u_cfg_port.hold_addr"]
reason = "held while the request level is high; the core loads them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.resp_data"]
reason = "held while the acknowledge level is high; the port loads it only after the synchronized acknowledge rises"
