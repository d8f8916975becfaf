# every clock gate's and every register's clock-pin slew at TT, for the
# comparison before and after an ECO
set ::env(CORNERS) typical
source flow/pcc_top/setup.tcl
read_db $::env(SLEW_DB)
design_settings
set ::clock_tree_built 1
proc read_parasitics {} {
  if {$::env(SLEW_SPEF) eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef -corner typical $::env(SLEW_SPEF)
  }
}
read_parasitics
read_sdc constraints/pcc_top.func.sdc
set_propagated_clock [all_clocks]
read_parasitics

set handle [open $::env(SLEW_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set kind gate
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set kind register
  } else {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
  set slew [get_property $pin slew_max]
  puts $handle [format "%s %s %.2f" $kind [string map {\\ ""} [$inst getName]] $slew]
  incr count
}
close $handle
utl::info FLW 131 "clock pin slew: $count clock pins at TT in $::env(SLEW_OUT)"
