include = "signoff/kse_top.limits.toml"
design = "designs/kse_top.json"

[files]
synth = "build/kse_top/synth/kse_top.v"
def = "build/kse_top/results/asap7/kse_top/base/6_final.def"
gds = "build/kse_top/results/asap7/kse_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[macro]]
name = "kse_bank"
lef = "build/kse_bank/views/kse_bank.lef"
gds = "build/kse_bank/results/asap7/kse_bank/base/6_final.gds"
lib = { slow = "build/kse_bank/views/kse_bank_slow.lib", fast = "build/kse_bank/views/kse_bank_fast.lib" }

[[macro]]
name = "kse_fabric"
lef = "build/kse_fabric/views/kse_fabric.lef"
gds = "build/kse_fabric/results/asap7/kse_fabric/base/6_final.gds"
lib = { slow = "build/kse_fabric/views/kse_fabric_slow.lib", fast = "build/kse_fabric/views/kse_fabric_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
