design = "design.json"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into 16 chains after placement"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "ray_tdata[95]"]
reason = "registers are word aligned, so the byte offset is ignored, and descriptor bit 95 is reserved, as the interface specification states"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through sync_2ff in its own clock domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "shift mode leaves scan_en free, so each reset pin also meets the scan mux of its synchronizer's first stage; it still reaches only that two-flop chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.transfer_request", "u_cfg_port.acknowledge"]
reason = "four-phase request and acknowledge of the register port, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_address", "u_cfg_port.hold_write", "u_cfg_port.hold_wdata", "u_cfg_port.read_data"]
reason = "address, write data and read data are held while the request or acknowledge crosses, and are loaded through clock gates enabled from the synchronized handshake"

[power]
mode = "func"

# SPEED GRADE
# The locked limit bounds the compute clock at 943 ps. This grade runs at 833 ps, so a period
# set any slower must fail rather than pass.
[[goal]]
figure = "period_ns"
max = 0.833

# POWER RECOVERY
# Workload power of the logic outside the banks back to 1.0's energy a cycle, plus the
# banks' share of the 1.1 report (the plan's Power budget derives both).
[[goal]]
figure = "power_mw"
max = 84.6
