# ==============================================================
# rivoli_qrm.toml
# Sign-off configuration of the Rivoli-QRM block
# ==============================================================

include = "signoff/rivoli_qrm.limits.toml"
design  = "design.json"
patience = 4

# s_axi_aclk is clk divided by two outside the block, in a fixed phase
related_clocks = [["clk", "s_axi_aclk"]]

# an earlier database can be judged while working: -D stage=5_1_grt
[vars]
stage = "6_final"

[files]
synth = "build/orfs/results/asap7/rivoli_qrm/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/rivoli_qrm/base/$stage.odb"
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

# The placement step (flow/scripts/clone_lane_drivers.tcl) clones every flop
# that feeds the lanes with more than 24 loads, as the architecture asks, and
# places each clone at its share of the loads. The rtl check pairs no clone
# with these RTL registers, so what they feed in the lanes is compared by the
# check's random runs and not proved. The list is the run's: the clone step's
# log (3_5_place_dp.log) names the flops it cloned.
[[retimed]]
registers = ["u_coef_path.u_requant.src_hevc", "u_coef_path.u_requant.qt[0]",
             "u_coef_path.u_requant.qs[0]", "u_coef_path.u_requant.lane_rst"]
reason    = "cloned after placement by the location of their loads in the lanes, so that no flop feeding the lanes drives more than 24 loads"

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

[[allow]]
what   = "unread_input"
names  = ["qpmap_data[18]", "qpmap_data[19]", "qpmap_data[20]", "qpmap_data[21]", "qpmap_data[22]", "qpmap_data[23]", "qpmap_data[24]", "qpmap_data[25]", "qpmap_data[26]", "qpmap_data[27]", "qpmap_data[28]", "qpmap_data[29]", "qpmap_data[30]", "qpmap_data[31]"]
reason = "the QP-map word carries three 6-bit QPs in bits 17:0, and its upper bits are reserved"

[[allow]]
what   = "unread_input"
names  = ["qpmap_last"]
reason = "the QP path finds each CTB's last word from qpmap_unit and the picture size registers, so the framing bit is redundant"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "shift needs only scan_en, and no reset or clock is bypassed in test, so scan_mode is an input for the tester alone"

# --------------------------------------------------------------
# Crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset, released through a two-stage synchronizer in each clock"

[[crossing]]
scheme = "reset"
from   = ["s_axi_aresetn"]
reason = "AXI4-Lite reset, released through a two-stage synchronizer in each clock"

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
