include = ["signoff/pcc_top.limits.toml", "signoff/pcc_top.sources.toml"]
design = "designs/pcc_top.json"
patience = 4

# bench run for power, and the cluster's run of the same load whose power each
# cluster instance carries
[vars]
load = "workload"
cluster_run = "build/signoff/pcc_cluster"

[files]
synth = "build/flow/pcc_top/synth.v"
odb = "build/flow/pcc_top/final.odb"
gds = "build/flow/pcc_top/final.gds"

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
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers and the tester drives rst_n directly (integration notes, Resets); the shift SDC bounds it at 40% of the shift period from the pin with hold cut"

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
