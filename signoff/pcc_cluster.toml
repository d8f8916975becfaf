include = "signoff/pcc_cluster.limits.toml"
design = "designs/pcc_cluster.json"

# bench run for power: workload, idle or one_cluster (cluster 0 is the busy one)
[vars]
load = "workload"

[files]
synth = "build/flow/pcc_cluster/synth.v"
odb = "build/flow/pcc_cluster/final.odb"
gds = "build/flow/pcc_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the bench instantiates the whole top around the cluster
[[macro]]
name = "fakeram7_2048x39"

[power]
workload = "test=$load"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# partition budgets: 60% of the period belongs to the top on each side
[[timing.port]]
name = ["host_*", "ctl_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

# shift keeps the functional budgets; scan ports have 60% of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and chains are stitched by location"

[[allow]]
what = "unread_input"
names = ["ctl_flag_clr[0]", "ctl_flag_clr[1]", "ctl_flag_clr[2]", "ctl_flag_clr[3]", "ctl_flag_clr[4]"]
reason = "clear bits 4:0 address the owner flags, which only the cluster clears"

# the cluster's own host port under the credit protocol, with no top around it
[[extra_bench]]
top = "pcc_cluster_port_tb"
files = ["tb/pcc_tb_pkg.sv", "tb/pcc_cluster_port_tb.sv"]
plusargs = ["+test=host_port"]
