# the shipped top: the clock ECO on release 1.3's top. its logic is the
# interrupt ECO's, so sources, bench and synthesis are that ECO's patched copy
include = ["signoff/pcc_top.limits.toml", "signoff/pcc_top.sources.toml"]
name = "pcc_top_eco_clock"
design = "build/eco_irq/src/pcc_top_eco_irq.json"
patience = 4

# bench run for power, and the cluster's run of the same load whose power each
# cluster instance carries
[vars]
load = "workload"
cluster_run = "build/signoff/pcc_cluster"

[files]
synth = "build/eco_irq/synth/synth.v"
odb = "build/eco_clock/flow/final.odb"
gds = "build/eco_clock/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_top.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "pcc_cluster"
lef = "build/flow/pcc_cluster/abstract/pcc_cluster.lef"
gds = "build/flow/pcc_cluster/final.gds"
lib = { slow = "build/flow/pcc_cluster/abstract/pcc_cluster_slow.lib", typical = "build/flow/pcc_cluster/abstract/pcc_cluster_typical.lib", fast = "build/flow/pcc_cluster/abstract/pcc_cluster_fast.lib" }
report = "$cluster_run/report.json"

[power]
workload = "test=$load"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# ports that the specification gives no budget: the reset, the APB reset and
# the interrupt follow their clock's interface, scan ports 60% of the period
[[timing.port]]
name = ["presetn"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["irq"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_cluster0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and chains are stitched by location. each clk chain enters cluster 0 from the top flop that heads it, so cluster 0's scan inputs are rewired; they are held for the comparison because the cluster reads them only at its scan flops' SI, which scan_en = 0 deselects, and the cluster's own equiv proves its function with them free and scan_en = 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.ack"]
reason = "request and acknowledge of the APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_write", "u_apb_regs.hold_addr", "u_apb_regs.hold_wdata"]
reason = "held in the APB domain while the request is high; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_err", "u_apb_regs.response_rdata"]
reason = "held in the core domain until the request falls; the APB side loads them on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word-aligned and no register holds write bits 12 or 31:16"

# release 1.3's top: ports, pins, outline, placement and clock tree stay.
# except, the clock cells that the ECO adds, moves, resizes or drives from a
# new net (build/eco_clock/flow/reports/eco_clock_cells.txt); fill is not
# judged, and the ECO drops it only under new or moved cells.
[frozen]
start = "build/eco_irq/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_clock_buf*",
  "clkbuf_0__08132_", "clkbuf_0__08133_", "clkbuf_0__08077_", "clkbuf_0__08089_",
  "delaybuf_28_clk", "_15144_", "_15145_", "_15168_", "_15171_", "clkbuf_leaf_1_clk", "clkbuf_leaf_2_clk",
  "clkbuf_0_clk_regs", "clkport_0", "clkport_3", "clkport_4", "clkfeed_0", "clkfeed_1", "clkfeed_2", "clkfeed_3",
  "clkbuf_3_4_0__08134_",
  "wire4412", "wire4413", "wire4414", "wire4415", "eco_irq_15288_"]
reason = "the clock ECO's own changes. a repeater beside each of the four ICGx1 gates that drove the root buffers of the store's gated subtrees across the SRAMs, and those root buffers, which it now drives. a clone of the delay buffer delaybuf_28_clk, which now drives the four AXI slave clock gates and two leaf buffers, and the delay buffer, made smaller for the loads it keeps. a clone of the register tree's root buffer clkbuf_0_clk_regs, which now drives three port-register buffers and four feed buffers, and the root buffer, made smaller. a clone of clkbuf_3_4_0__08134_, which now drives clkbuf_4_8__f__08134_ (which sign-off does not count as changed), and the buffer, made smaller. the clk and pclk trunk buffers wire4412 and wire4414, pulled toward their drivers wire4413 and wire4415, which are made larger; wire4412 also takes the regular threshold. the interrupt enables' gate, resized from ICGx1 to ICGx2"

# the ECO's own bounds, set from its plan before it ran: nine nets with a
# clock pin over 60 ps on release 1.3's extraction, each given a new driver
# or a moved one; one gate resized; up to 40 hold buffers on extraction
[[goal]]
figure = "cells_added"
max = 100

# fill under about 21 um of new and moved cells
[[goal]]
figure = "cells_removed"
max = 400

# the two pulled trunk buffers, and the resized gate where legalizing moves it
[[goal]]
figure = "cells_moved"
max = 5

# six resized drivers, the resized gate and the repair's threshold swaps
[[goal]]
figure = "cells_resized"
max = 150

# the re-driven clock nets, the signal nets within the spacing rule of each
# spaced clock net, and the nets of cells beside the new ones
[[goal]]
figure = "nets_rerouted"
max = 3000
