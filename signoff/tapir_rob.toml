# Tapir-ROB top level
# The bump feed points are generated: copy build/tapir_rob/results/asap7/tapir_rob/base/tapir_rob_bumps.toml
# here after make top-floorplan.
include = ["signoff/tapir_rob.limits.toml", "signoff/tapir_rob.bumps.toml"]
design = "designs/tapir_rob.json"
patience = 4

[files]
synth = "build/tapir_rob/results/asap7/tapir_rob/base/1_2_yosys.v"
odb = "build/tapir_rob/results/asap7/tapir_rob/base/6_final.odb"
gds = "build/tapir_rob/results/asap7/tapir_rob/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tapir_rob_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tapir_rob_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "tapir_bank"
lef = "build/tapir_bank/views/tapir_bank.lef"
gds = "build/tapir_bank/results/asap7/tapir_bank/base/6_final.gds"
lib = { slow = "build/tapir_bank/views/tapir_bank_slow.lib", typical = "build/tapir_bank/views/tapir_bank_typ.lib", fast = "build/tapir_bank/views/tapir_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# scan ports in the functional mode, held to the fabric side's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# scan shift at 100 MHz: the tester's budget of 3 ns on either side
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# functional ports keep their functional budgets in scan shift
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "xlat_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 1.176]
output_ns = [0.0, 1.176]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Fixed fields of the interfaces
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_wlast", "axi_awprot[2]"]
reason = "every write is one aligned beat of a whole 64-byte line, INCR, all bytes enabled; awprot[2] is 0 (data access)"

[[allow]]
what = "constant_output"
names = ["xlat_req[60]", "xlat_req[61]", "xlat_req[62]", "xlat_req[63]", "xlat_req[64]", "xlat_req[65]", "xlat_req[66]", "xlat_req[67]", "xlat_req[68]", "xlat_req[69]", "xlat_req[70]", "xlat_req[71]"]
reason = "reserved bits of the translation request, driven 0"

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "every register access gets an OKAY response"

[[allow]]
what = "unread_input"
names = ["link_header[51]", "link_header[52]", "link_header[53]", "link_header[54]", "link_header[55]", "link_header[56]", "link_header[57]", "link_header[58]", "link_header[59]", "link_header[60]", "link_header[61]", "link_header[62]", "link_header[63]", "link_header[64]", "link_header[65]", "link_header[66]", "link_header[67]", "link_header[68]", "link_header[69]", "link_header[70]", "link_header[71]", "link_header[72]", "link_header[73]", "link_header[74]", "link_header[75]", "link_header[76]", "link_header[77]", "link_header[78]", "link_header[79]", "link_header[80]", "link_header[81]", "link_header[82]", "link_header[83]", "link_header[84]", "link_header[85]", "link_header[86]", "link_header[87]", "link_header[88]", "link_header[89]", "link_header[90]", "link_header[91]", "link_header[92]", "link_header[93]", "link_header[94]", "link_header[95]"]
reason = "reserved bits of the link header, ignored"

[[allow]]
what = "unread_input"
names = ["csr_wstrb", "csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "byte strobes and address bits [1:0] are ignored: every write updates a whole register"

[[allow]]
what = "unread_input"
names = ["csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no writable register field lies above bit 8"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]"]
reason = "SLVERR and DECERR are told from OKAY and EXOKAY by bit 1 alone"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.meta_n", "u_reset_core.sync_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the port and enters through its synchronizer, asserted at once and released after two edges"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
to = ["u_reset_config.meta_n", "u_reset_config.sync_n", "u_reset_csr.meta_n", "u_reset_csr.sync_n"]
modes = ["func"]
reason = "the register-domain reset is asynchronous at the port and enters through one synchronizer on clk_csr and one on clk"
