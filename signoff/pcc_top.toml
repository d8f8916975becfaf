include = "signoff/pcc_top.limits.toml"
design = "designs/pcc_top.json"
patience = 4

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
report = "build/signoff/pcc_cluster/report.json"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# ports that the specification gives no budget: the reset, the APB reset and
# the interrupt follow their clock's interface, scan ports 60% of the period
[[timing.port]]
name = ["presetn"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["irq", "rst_n"]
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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and chains are stitched by location"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the two-flop synchronizer"
