source flow/pcc_top/setup.tcl
read_db $build/$::env(ECO_SOURCE).odb
design_settings
read_sdc constraints/pcc_top.func.sdc

# changes made here are kept in eco/ as scripts on the frozen database;
# the frozen RTL and flow scripts stay as they are.
foreach script [lsort [glob -nocomplain eco/pcc_top_*.tcl]] {
  source $script
}

detailed_placement
check_placement
global_connect
write_db $build/eco.odb
