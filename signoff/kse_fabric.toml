include = "signoff/kse_fabric.limits.toml"
design = "designs/kse_fabric.json"

[files]
synth = "build/kse_fabric/synth/kse_fabric.v"
def = "build/kse_fabric/results/asap7/kse_fabric/base/6_final.def"
gds = "build/kse_fabric/results/asap7/kse_fabric/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kse_fabric.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_fabric.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Partition port budgets, derived in the specification
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.17]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 16

# Outputs that cross a channel to a bank or the top's north strip
[[timing.port]]
name = "fwd_*"
modes = ["func"]
load_ff = 20

[[timing.port]]
name = "score_*"
modes = ["func"]
load_ff = 20

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "lane_credit*"
modes = ["func"]
output_ns = [0.0, 0.754]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rev_*"
modes = ["func"]
input_ns = [0.0, 0.45]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
load_ff = 20

[[timing.port]]
name = "score_credit"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

# Partition bench of the fabric
[[extra_bench]]
top = "kse_fabric_tb"
files = ["tb/kse_reference.sv", "tb/kse_fabric_tb.sv"]
plusargs = ["+seed=1"]

# Power
# The fabric's own bench is its main bench (specification, section Verification, Benches of each level), so its
# power is that of the bench's random-traffic run from seed 1, over the whole run.
[power]
workload = "seed=1"
