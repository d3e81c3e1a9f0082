include = "signoff/kse_bank.limits.toml"
design = "designs/kse_bank.json"

[files]
synth = "build/kse_bank/synth/kse_bank.v"
def = "build/kse_bank/results/asap7/kse_bank/eco/6_final.def"
gds = "build/kse_bank/results/asap7/kse_bank/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kse_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Partition port budgets, derived in the specification
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "fwd_credit*"
modes = ["func"]
output_ns = [0.0, 0.754]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20
