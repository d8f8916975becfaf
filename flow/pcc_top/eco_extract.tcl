source flow/pcc_top/setup.tcl
read_db $build/route.odb
design_settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_source.spef
