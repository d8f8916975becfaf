source flow/pcc_cluster/setup.tcl
read_db $build/place.odb
design_settings
set corner [lindex $corners 0]
set views $build/abstract
read_sdc $views/pcc_cluster.func.sdc

# placed-stage parasitics and an ideal clock until the tree is built
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pcc_cluster_$corner $views/pcc_cluster_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pcc_cluster.lef
}
