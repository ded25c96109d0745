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
