set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# corners, one per session when CORNERS names one
suppress_message STA 1212
suppress_message STA 1111
set corner_suffix {slow SS fast FF typical TT}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get $corner_suffix $corner]
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{R,L}VT_${suffix}_nldm_*.lib]] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# parasitics and cell choice, once a design is loaded
proc design_settings {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  # placed by the scan step and the clock tree only
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}]

  # free sites beside each cell give the router pin access on M1 and M2;
  # a level sets cell_padding in its setup, and every later legalization
  # (tree, repair, ECO) reads it again here
  if {[info exists ::cell_padding]} {
    set_placement_padding -global -left $::cell_padding -right $::cell_padding
  }
}
