# ==============================================================
# rivoli_qrm.toml
# Sign-off configuration of the Rivoli-QRM block
# ==============================================================

include = "signoff/rivoli_qrm.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/rivoli_qrm/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/rivoli_qrm/base/6_final.odb"
gds   = "build/orfs/results/asap7/rivoli_qrm/base/6_final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rivoli_qrm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rivoli_qrm_shift.sdc"]

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------

[[timing.port]]
name     = "*"
modes    = ["func"]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4

# the tester drives scan shift with the functional budgets
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after floorplan and global placement"

# --------------------------------------------------------------
# Structure
# --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the slave serves every protection level alike, so the AXI4-Lite protection bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "every access is a whole word, so the byte-address bits are ignored"

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
