source flow/$::env(LEVEL)/setup.tcl
if {[info exists ::env(HANDOFF_BUILD)]} {
  set build $::env(HANDOFF_BUILD)
}
read_db $build/final.odb
design_settings
set corner [lindex $corners 0]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set views $handoff/$design

# the built tree and extracted parasitics; the SDC has no driving cell, so
# no arc carries the clock port's driver. the SPEF is read again after the
# SDC, whose loads would otherwise be timed wrongly.
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $handoff/work/$design.model.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_clock_latency
