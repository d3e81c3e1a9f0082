include = "signoff/kse_fabric.limits.toml"
design = "designs/kse_fabric-rev2.json"

# Function checks on the revision-2 sources in build/rev2/src (make rev2-sources)

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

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
  "_24761_", "_25596_", "_25598_", "_25602_", "_25608_", "_25609_", "_25611_", "_25619_",
  "_25621_", "_25624_", "_25630_", "_25638_", "_27080_", "_27085_", "_27086_", "_27093_",
  "_27095_", "_27099_", "_27102_", "_27107_", "_27110_", "_27114_", "_27126_", "_27128_",
  "_27135_", "_27142_", "_27155_", "_27166_", "_27272_", "_27274_", "_27285_", "_27287_",
  "_27306_", "_27325_", "_27326_", "_27331_", "_27353_", "_27425_", "_27429_", "_27431_",
  "_27434_", "_27435_", "_27440_", "_27442_", "_27446_", "_27448_", "_27452_", "_27454_",
  "_27458_", "_27459_", "_27461_", "_27469_", "_27471_", "_27480_", "_27487_", "_27493_",
  "_27494_", "_27512_", "_27513_", "_27514_", "_27557_", "_27591_", "_27627_", "_27665_",
  "_27670_", "_27676_", "_27678_", "_27681_", "_27689_", "_27690_", "_27692_", "_27697_",
  "_27701_", "_27710_", "_27717_", "_27736_", "_27739_", "_27750_", "_27751_", "_27752_",
  "_27754_", "_27756_", "_27767_", "_27789_", "_27815_", "rebuffer2597", "rebuffer7135", "remap11699",
  "remap11700", "remap11701", "remap11704", "remap11708", "remap11711", "remap11712", "remap11713", "remap11714",
  "remap11715", "remap7010", "remap7011", "remap7022", "remap7023", "remap7024", "remap7025", "remap7026",
  "remap7027", "remap7028", "remap7029", "remap7030", "remap7031", "remap7032", "remap7033", "remap7034",
  "remap7035", "remap7036", "remap7037", "remap7038", "remap7039", "remap7040", "remap7041", "remap7042",
  "remap7043", "remap7044", "remap7045", "remap7046", "remap7049", "remap7051", "remap7052", "remap7053",
  "remap7054", "remap7055", "remap7056", "remap7067", "remap7079", "remap7080", "remap7081", "remap7745",
  "remap7746", "remap7748",
  "_25355_", "_27219_", "_27223_", "_27245_", "_27271_", "_27327_", "_27354_", "_27395_",
  "_27433_", "_27441_", "_27457_", "_27475_", "_27495_", "_27577_", "_27588_", "_27608_",
  "_27633_", "_27639_", "_27643_", "_27646_", "_27667_", "_27703_", "_27792_", "_29523_",
  "_30092_", "_30522_", "_31567_", "_31610_", "_32458_", "_33505_", "_34262_", "_34384_",
  "_36008_", "_36551_", "_37076_", "_38986_", "_39011_", "_39353_", "_39651_", "_39856_",
  "_41617_", "_41618_", "_41620_", "_42849_", "rebuffer489", "output1858", "rebuffer2409", "rebuffer2652",
  "rebuffer2674", "rebuffer3390", "rebuffer3749", "rebuffer4415", "rebuffer4476", "rebuffer4481", "rebuffer4507", "rebuffer4509",
  "rebuffer4758", "rebuffer5067", "rebuffer5411", "rebuffer5415", "rebuffer5425", "remap7073", "remap7084", "rebuffer7168",
  "hold9256", "rebuffer9971", "rebuffer10296", "rebuffer10324", "remap11748", "remap11806",
]

# ECO targets
# The specification lets the ECO move up to 200 existing cells of a partition. The cells that it adds are
# recorded with no bound, since the specification gives only an estimate of about 25 gates a router.
[[goal]]
figure = "cells_moved"
max = 200

[[goal]]
figure = "cells_added"

# Power
# The fabric's own bench is its main bench (specification, section Verification, Benches of each level), so its
# power is that of the bench's random-traffic run from seed 1, over the whole run.
[power]
workload = "seed=1"
