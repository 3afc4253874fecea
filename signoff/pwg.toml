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
reason = "the flow swaps in the scan flops at the floorplan and stitches the chains after global placement"

# Registers that synthesis removes
[[retimed]]
registers = ["u_updater.active_shadow_base[4]", "u_updater.active_shadow_base[5]", "u_updater.active_shadow_base[6]", "u_updater.active_shadow_base[7]", "u_updater.s0_info[7]", "u_updater.s1_info[7]", "u_updater.s2_info[7]", "u_updater.s3_info[7]", "u_updater.s4_info[7]", "u_arbiter.upd_sh_addr[4]", "gen_lane[1].u_lane.wb_col[0]"]
reason = "synthesis keeps no register for these bits: the top four bits of the shadow base are always 1, because the shadow area starts at 240 and a job slot adds at most 15, and bit 4 of the shadow address in each updater stage and in the arbiter, and bit 0 of lane 1's write column, are left without a register of their own"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Write data bits that no register field takes
[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable field of the register map lies in bits 12 to 15 or 24 to 31, so those write data bits have no effect and synthesis drops their flops (Interface, Register map)"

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
reason = "held while the acknowledge level is high; the port loads it, and tests it for a write handed back, only after the synchronized acknowledge rises"

# coverage exclusions
[[coverage.exclude]]
module = "pwg_updater"
text = ["default: entry_at"]
reason = "the job position runs from 0 to 35 and returns to 0, so the default arm of the entry order is never taken"

[[coverage.exclude]]
module = "pwg_iterate_rf"
text = ["if (column < 4'd4) begin"]
reason = "with LANES = 2 a lane reads column sweep * 2 + lane, at most 3, so the arm for a column beyond V is never taken"

[[coverage.exclude]]
module = "pwg_mac_lane"
text = ["if (value[ACC_WIDTH-1:35] == {(ACC_WIDTH - 35){value[ACC_WIDTH-1]}}) begin", "if (value[ACC_WIDTH-1]) begin"]
reason = "the specification shows under QR normalizer that every W component of a legal input fits s36, so the saturating arms of the write-back never act"
