source flow/$::env(LEVEL)/setup.tcl
if {[info exists ::env(HANDOFF_BUILD)]} {
  set build $::env(HANDOFF_BUILD)
}
read_db $build/final.odb
design_settings
set mode $::env(MODE)
set views [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]/$design
set block [ord::get_db_block]

# constraints of the mode, written with every port budget resolved to its
# reference register. the SPEF goes in before the SDC so that the register
# nearest the mean clock arrival is found on extracted parasitics; the final
# stage read its SDC on route estimates and picked another one.
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
write_sdc -no_timestamp $views/$design.$mode.sdc

if {$mode ne "func"} {
  exit
}

# logic netlist, before any supply pin exists
write_verilog -remove_cells {FILLER* TAPCELL*} $views/$design.v

# the top takes its supply from bumps over its M9 straps, so these straps
# become its supply pins in the views; the database keeps none. the
# partition has its M6 pins already.
foreach name {VDD VSS} {
  if {[$block findBTerm $name] ne "NULL"} continue
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  $bpin setPlacementStatus FIRM
}

write_abstract_lef -bloat_occupied_layers $views/$design.lef

# netlist for LVS, with supplies, fill and taps
write_verilog -include_pwr_gnd $views/$design.phys.v
