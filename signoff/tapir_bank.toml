# Tapir-ROB bank partition
include = ["signoff/tapir_bank.limits.toml", "signoff/tapir_bank.sources.toml"]
design = "designs/tapir_bank.json"

[files]
synth = "build/tapir_bank/results/asap7/tapir_bank/base/1_2_yosys.v"
odb = "build/tapir_bank/results/asap7/tapir_bank/base/6_final.odb"
gds = "build/tapir_bank/results/asap7/tapir_bank/base/6_final.gds"

# bank port budgets, derived once for an outer placement
[[timing.port]]
name = "*"
input_ns = [0.025, 0.45]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/tapir_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tapir_bank_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
