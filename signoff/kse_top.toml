include = "signoff/kse_top.limits.toml"
design = "designs/kse_top.json"

[files]
synth = "build/kse_top/synth/kse_top.v"
def = "build/kse_top/results/asap7/kse_top/eco/6_final.def"
gds = "build/kse_top/results/asap7/kse_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_top.shift.sdc"]

# APB crossing
# A four-phase handshake with held data: each level crosses through a kse_sync, and the words are read only
# once the synchronized level says they are stable.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "request level, synchronized by u_config.u_request_sync and held until the acknowledge rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge"]
reason = "acknowledge level, synchronized by u_apb.u_acknowledge_sync and held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.distributed"]
reason = "core reset state, synchronized by u_apb.u_core_state_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_write"]
reason = "captured at the setup phase and held while the request is high; the core acts on them only after u_config.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_rdata", "u_config.response_error"]
reason = "held with the acknowledge; the APB side reads them only after u_apb.u_acknowledge_sync"

# Resets
# s_axis_tready and m_axis_tvalid are ANDed with the reset pin, so that no transfer starts in any cycle of a
# core reset. Through the two handshakes the pin reaches the intake, tag and result registers, which
# core_rst_n holds in reset meanwhile; the SDC bounds these paths to one clk period.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_intake.*", "u_tag_tracker.*", "u_result.*"]
reason = "the reset pin closes both streams at the ports; the registers behind them are in reset while it is low"

# The APB side's two synchronizers are set or cleared by the reset pins themselves. The pins change them at any
# moment of a pclk cycle, so nothing reads them that a change between two flops' capture windows could split.
[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb.u_acknowledge_sync.*"]
reason = "the APB reset pin sets both stages of the acknowledge synchronizer, which can then only keep a request from rising or end an access while apb_pready is held at 0 by the pin, and the APB side is in reset from the next pclk edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_apb.u_core_state_sync.*"]
reason = "the core reset pin clears both stages of the core state synchronizer, and only u_apb.core_running reads them, one pclk stage that the pin does not clear, so every flop that ends an access takes one level of the core state"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_config.*"]
reason = "the core reset pin clears the request synchronizer with the core, so a request seen before a core reset is dropped at once; the registers behind it are in reset while the pin is low"

# The core reset synchronizer's distribution flops open the lanes' clock gates, so that gated registers see
# the reset, and drive the partitions' rst_n pins, behind which each partition takes it as a synchronous
# reset. Neither is a flip-flop of this level.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_lane*", "u_bank*", "u_fabric"]
reason = "reset tree from the synchronizer's distribution flops into clock gate enables and the partitions' synchronous rst_n pins"

# The distribution flops behind each synchronizer's third stage are cleared by the pin as well. When the pin
# rises their D input is the third stage's 0, so the release of the clear does not change them.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
to = ["u_core_reset_sync.distributed*", "u_apb_reset_sync.distributed*"]
modes = ["func"]
reason = "the pin clears the reset tree's distribution flops at once; their D is the third stage's 0 when it rises, so the release is synchronous"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
stages = 3
reason = "reset pins, released through the three stages of kse_reset_sync in each domain, whose third stage feeds the distribution flops of the reset tree"

# While shifting, test_mode bypasses the reset synchronizers, so the pins drive the reset trees directly.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode selects the reset pins in place of the synchronizers' outputs while shifting"

# The slave takes an access from its setup phase and raises pready no earlier than the first cycle of the
# access phase, so it has no use for penable.
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "accesses start in the setup phase; pready only rises in the access phase, as the bench asserts"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Scan ports carry data only while shifting, so in functional mode they keep 100 ps outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks, resets and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Shift: half of the 10 ns cycle on each side of every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Power and IR drop
# The bench loads its tables with pclk at 2 ns to save simulation time, so the power run keeps it at the
# signed-off 10 ns, and power is taken over the sustained window that the run measures.
[power]
workload = "test=workload +load_pclk_ns=10"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[macro]]
name = "kse_bank"
lef = "build/kse_bank/views/kse_bank.lef"
gds = "build/kse_bank/results/asap7/kse_bank/eco/6_final.gds"
lib = { slow = "build/kse_bank/views/kse_bank_slow.lib", typical = "build/kse_bank/views/kse_bank_typical.lib", fast = "build/kse_bank/views/kse_bank_fast.lib" }

[[macro]]
name = "kse_fabric"
lef = "build/kse_fabric/views/kse_fabric.lef"
gds = "build/kse_fabric/results/asap7/kse_fabric/base/6_final.gds"
lib = { slow = "build/kse_fabric/views/kse_fabric_slow.lib", typical = "build/kse_fabric/views/kse_fabric_typical.lib", fast = "build/kse_fabric/views/kse_fabric_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
