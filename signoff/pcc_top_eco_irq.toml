# completion interrupts (IRQ_STATUS[4:3]) as an ECO on the released top.
# sources, bench and synthesis come from the patched copy that make eco-irq-src
# writes; the layout is the ECO stage's, started from the released database
include = ["signoff/pcc_top.limits.toml", "signoff/pcc_top.sources.toml"]
name = "pcc_top_eco_irq"
design = "build/eco_irq/src/pcc_top_eco_irq.json"
patience = 4

# bench run for power, and the cluster's run of the same load whose power each
# cluster instance carries
[vars]
load = "workload"
cluster_run = "build/signoff/pcc_cluster"

[files]
synth = "build/eco_irq/synth/synth.v"
odb = "build/eco_irq/flow/final.odb"
gds = "build/eco_irq/flow/final.gds"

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

# the released top: ports, pins, outline, placement and clock tree stay.
# except, placement: the 39 gates of the replaced cones that no longer drive
# anything (build/eco_irq/flow/reports/eco_irq_swept.txt); fill is not
# judged, and the ECO drops it only under the new cells.
# except, clock tree: the new clock gate, the new leaf buffer beside
# clkbuf_3_0__f_clk_regs, the 12 new flops, and irq_enable[2:0], which move
# from their leaves onto the new gate as synthesis of the patched RTL has them.
[frozen]
start = "build/flow/pcc_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_13054_", "_13039_", "_14857_", "_14209_", "_14206_", "_14622_", "_14621_", "_14856_", "_13023_", "_13035_", "_14205_", "_14208_", "_13038_", "_13041_", "_13053_", "_14204_", "_13025_", "_13037_", "_13040_", "_13052_", "_13034_", "_13049_", "_13051_", "_13029_", "_13048_", "_13050_", "_13032_", "_13036_", "_13045_", "_13031_", "_13044_", "_13028_", "_13047_", "_13027_", "_13042_", "_13046_", "_13026_", "_13030_", "_13043_",
  "eco_irq_15288_", "eco_irq_clkbuf",
  "u_core_regs.ctl_done_previous[3]$_SDFF_PN0_", "u_core_regs.ctl_waiting_previous[0]$_SDFF_PN0_", "u_core_regs.ctl_waiting_previous[2]$_SDFF_PN0_", "u_core_regs.ctl_waiting_previous[1]$_SDFF_PN0_", "u_core_regs.ctl_done_previous[0]$_SDFF_PN0_", "u_core_regs.ctl_done_previous[1]$_SDFF_PN0_", "u_core_regs.irq_status[3]$_SDFF_PN0_", "u_core_regs.irq_enable[3]$_SDFFCE_PN0P_", "u_core_regs.irq_status[4]$_SDFF_PN0_", "u_core_regs.irq_enable[4]$_SDFFCE_PN0P_", "u_core_regs.ctl_done_previous[2]$_SDFF_PN0_", "u_core_regs.ctl_waiting_previous[3]$_SDFF_PN0_",
  "u_core_regs.irq_enable[0]$_SDFFCE_PN0P_", "u_core_regs.irq_enable[1]$_SDFFCE_PN0P_", "u_core_regs.irq_enable[2]$_SDFFCE_PN0P_"]
reason = "the ECO's own changes: swept gates of the replaced cones; the new gate, leaf buffer and flops, and the three enable registers that synthesis of the patched RTL puts behind the new gate"

# the ECO's own bounds, set from the resynthesized cone before the ECO ran:
# 148 cells (134 cone cells with the new gate, 12 flops, one leaf buffer)
# of 62.4 um total width, about 578 fill sites of 0.108 um under them
# cone, flops and leaf buffer, up to 40 repair buffers, and fill for the sites beside them
[[goal]]
figure = "cells_added"
max = 400

# the replaced cones (up to 60 cells) and the fill under 62.4 um of new cells
[[goal]]
figure = "cells_removed"
max = 750

# every start cell is locked while the new ones are legalized
[[goal]]
figure = "cells_moved"
max = 0

# the release's ECO rounds routed about 20 nets again per changed cell
[[goal]]
figure = "nets_rerouted"
max = 3000
