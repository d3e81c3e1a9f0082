include = "signoff/kse_fabric.limits.toml"
design = "designs/kse_fabric-rev2.json"

# Function checks on the revision-2 sources in build/rev2/src (make rev2-sources)

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Models of the bank macros, which the top-level bench instantiates around the fabric
[[macro]]
name = "fakeram_256x64"
model = ["build/rev2/src/rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/rev2/src/rtl/macros/fakeregfile_128x64.v"]

# Partition bench of the fabric, with the last-credit check on its fwd_ ports
[[extra_bench]]
top = "kse_fabric_tb"
files = ["build/rev2/src/tb/kse_reference.sv", "build/rev2/src/tb/kse_rev2_reserve_check.sv", "build/rev2/src/tb/kse_fabric_tb.sv"]
plusargs = ["+seed=1"]

# Layout
# The revision-2 layout is revision 1's routed fabric with the allocator patch (make eco-rev2-kse_fabric),
# and files.synth is the netlist that the patched RTL synthesizes to.
[vars]
rev1 = "build/kse_fabric/results/asap7/kse_fabric/base"

[files]
synth = "build/rev2/kse_fabric/synth/kse_fabric.v"
def = "build/rev2/kse_fabric/results/asap7/kse_fabric/eco/6_final.def"
gds = "build/rev2/kse_fabric/results/asap7/kse_fabric/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kse_fabric.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_fabric.shift.sdc"]

# Partition port budgets, as for revision 1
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

# Frozen layout
# The clock tree, pins, outline and placement of revision 1 stay. The cells that the ECO adds (all named
# eco_rev2_*) change none of these. Excepted are the old gates of the replaced cones, which nothing reads
# after the patch and which are swept (first list), and the cells that legalization shifted where the timing
# round sized their neighbours (second list). Both lists come from the ECO's reports for this start database
# (patch/summary.json and reports/asap7/kse_fabric/eco/6_0_eco_timing.txt in build/rev2/kse_fabric).
[frozen]
start = "$rev1/6_final.def"
keep = ["clock_tree", "pins", "outline", "placement"]
reason = "revision-2 allocator patch: old gates of the replaced cones swept, and cells shifted by legalization where the timing round sized their neighbours"
except = [
  "_25596_", "_25598_", "_25602_", "_25608_", "_25609_", "_25611_", "_25619_", "_25630_",
  "_25638_", "_27080_", "_27085_", "_27086_", "_27093_", "_27095_", "_27099_", "_27102_",
  "_27107_", "_27110_", "_27114_", "_27126_", "_27128_", "_27135_", "_27137_", "_27142_",
  "_27155_", "_27166_", "_27272_", "_27274_", "_27285_", "_27287_", "_27306_", "_27325_",
  "_27326_", "_27331_", "_27353_", "_27425_", "_27429_", "_27431_", "_27434_", "_27435_",
  "_27440_", "_27442_", "_27446_", "_27448_", "_27452_", "_27454_", "_27458_", "_27459_",
  "_27469_", "_27471_", "_27487_", "_27494_", "_27513_", "_27514_", "_27557_", "_27591_",
  "_27627_", "_27664_", "_27665_", "_27670_", "_27676_", "_27678_", "_27681_", "_27689_",
  "_27690_", "_27710_", "_27712_", "_27717_", "_27719_", "_27736_", "_27754_", "_27756_",
  "_27789_", "_27815_", "rebuffer2615", "rebuffer2633", "rebuffer2638", "remap10542", "remap10543", "remap10544",
  "remap10545", "remap10546", "remap10553", "remap10555", "remap10560", "remap10561", "remap10567", "remap10568",
  "remap10570", "remap10571", "remap10572", "remap7202", "remap7203", "remap7208", "remap7209", "remap7210",
  "remap7211", "remap7212", "remap7213", "remap7214", "remap7215", "remap7216", "remap7217", "remap7218",
  "remap7219", "remap7220", "remap7221", "remap7222", "remap7223", "remap7224", "remap7225", "remap7226",
  "remap7227", "remap7228", "remap7229", "remap7230", "remap7231", "remap7233", "remap7234", "remap7235",
  "remap7236", "remap7237", "remap7238", "remap7240", "remap7242", "remap7247", "remap7260", "remap7261",
  "remap8128", "remap8129", "remap8130", "remap8137", "remap8139", "remap8423",
  "_24763_", "_25603_", "_25604_", "_25613_", "_25615_", "_25636_", "_27077_", "_27082_",
  "_27090_", "_27119_", "_27129_", "_27130_", "_27133_", "_27147_", "_27153_", "_27156_",
  "_27163_", "_27241_", "_27293_", "_27300_", "_27310_", "_27312_", "_27314_", "_27315_",
  "_27332_", "_27352_", "_27354_", "_27355_", "_27370_", "_27371_", "_27382_", "_27383_",
  "_27411_", "_27432_", "_27449_", "_27457_", "_27466_", "_27470_", "_27482_", "_27483_",
  "_27484_", "_27490_", "_27568_", "_27572_", "_27590_", "_27592_", "_27599_", "_27602_",
  "_27612_", "_27617_", "_27642_", "_27644_", "_27647_", "_27648_", "_27655_", "_27661_",
  "_27686_", "_27695_", "_27698_", "_27704_", "_27755_", "_27782_", "_28138_", "_29523_",
  "_31567_", "_33480_", "_34893_", "input507", "input510", "rebuffer2408", "rebuffer2414", "rebuffer3461",
  "rebuffer3470", "rebuffer4595", "rebuffer4598", "rebuffer4620", "rebuffer4621", "rebuffer4633", "rebuffer4639", "rebuffer4642",
  "rebuffer4644", "rebuffer4654", "rebuffer4684", "rebuffer4688", "rebuffer4702", "rebuffer4738", "rebuffer4745", "rebuffer4747",
  "rebuffer4749", "rebuffer4871", "rebuffer4873", "rebuffer4902", "rebuffer5020", "rebuffer5032", "rebuffer5036", "rebuffer5038",
  "rebuffer5048", "rebuffer5055", "rebuffer5286", "rebuffer5317", "rebuffer5332", "rebuffer5335", "rebuffer5345", "rebuffer5718",
  "rebuffer5722", "rebuffer5723", "rebuffer5724", "rebuffer5729", "rebuffer5736", "rebuffer5737", "rebuffer5743", "rebuffer5744",
  "rebuffer5753", "rebuffer5761", "rebuffer5784", "remap7274", "remap7285", "rebuffer7313",
]

# ECO targets
# The specification lets the ECO move up to 200 existing cells of a partition. The cells that it adds are
# recorded with no bound, since the specification gives only an estimate of about 25 gates a router.
[[goal]]
figure = "cells_moved"
max = 200

[[goal]]
figure = "cells_added"
