# Nzara-DIL sign-off configuration shared by the regular run and the full DRC run
patience = 3

[files]
synth = "$synthesis/nzara_dil.v"
def = "$layout/nzara_dil.def"
gds = "$layout/nzara_dil.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports outside the specification's budgets for a mode: the scan ports in
# functional mode, which are idle, and the functional ports while shifting,
# which reach no capture. The constraints give them these delays so that
# every port of every mode is constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen scan chains are stitched by placement, after synthesis"

# Ports that the specification defines but the logic need not read or drive
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "every AXI response is OKAY (interface document, Registers)"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb[2]", "axi_wstrb[3]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are 32-bit words at word addresses and hold at most 16 bits, so the byte offset, the upper halfword and its strobes are never read"

[[allow]]
what = "unread_input"
names = ["enc_angle[0]", "enc_angle[1]", "enc_angle[2]", "enc_angle[3]", "enc_angle[4]", "enc_angle[5]", "enc_angle[6]", "enc_angle[7]", "enc_angle[8]", "enc_angle[9]", "enc_angle[10]", "enc_angle[11]"]
reason = "the sine and cosine take the angle's upper 20 bits (interface document, Sine and cosine)"

# Reset ports
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "half_rst_n", "quarter_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, synchronized on the root clock for assertion and release"



[power]
mode = "func"
workload = "test=workload,seed=1"
