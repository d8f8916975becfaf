source flow/pcc_cluster/setup.tcl
source flow/common/scan.tcl
source flow/common/sram.tcl

read_verilog $build/synth.v
link_design $design

# scan flops before sizing, since SDFH is a quarter larger than DFFHQN
scan_swap scan_en $plain_flops

# outline fixed at RTL freeze (the specification's die area): the core was
# sized then for cells and SRAMs at 54% in a 128:113 shape
set width 132.192
set height 116.640
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
if {$utilization > 0.6} {
  utl::error FLW 11 [format "cells and SRAMs fill %.1f%% of the fixed core" [expr {100 * $utilization}]]
}

set margin_x 0.432
set margin_y 0.54
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $width}]
set core_y1 [expr {$margin_y + $height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
utl::info FLW 10 [format "core %.3f x %.3f um, die %.3f x %.3f um: cells %.1f um2, SRAMs %.1f um2, %.1f%%" \
  $width $height $die_width $die_height $cell_area $macro_area [expr {100 * $utilization}]]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
design_settings

# origins go on a 0.432 um grid, common to the sites and the routing
# tracks, so place_macro keeps them where they are put.
proc grid {value {round floor}} {
  return [expr {[tcl::mathfunc::$round [expr {$value / 0.432 + 1e-6}]] * 0.432}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation
}

# SRAMs, drawn as the north-west copy: die edges west and north, the channel
# to the south partition below and the spine to the east. every fakeram has
# its pins on its left edge, so MY turns them east.
set access_channel 10.0

# microcode column on the west edge, pins east into the core
set microcode_width 16.72
foreach inst [instances_of fakeram_256x128] {
  place_sram $inst $core_x0 [grid [expr {$core_y1 - 84}]] MY
}

# input and parameter SRAMs along the north edge in back-to-back pairs
set pair_x [grid [expr {$core_x0 + $microcode_width + $access_channel}] ceil]
set north_y [grid [expr {$core_y1 - 42}]]
set index 0
foreach inst [instances_of fakeram_256x64] {
  if {$index % 2 == 0} {
    place_sram $inst $pair_x $north_y R0
  } else {
    place_sram $inst [grid [expr {$pair_x + 16.72}] ceil] $north_y MY
    set pair_x [grid [expr {$pair_x + 2 * 16.72 + $access_channel}] ceil]
  }
  incr index
}

# result SRAMs back to back on the channel side, next to the boundary logic
set result_x [grid [expr {$core_x1 - 15.0 - 2 * 8.36}]]
set south_y [grid $core_y0 ceil]
set index 0
foreach inst [instances_of fakeram7_256x32] {
  if {$index % 2 == 0} {
    place_sram $inst $result_x $south_y R0
  } else {
    place_sram $inst [grid [expr {$result_x + 8.36}] ceil] $south_y MY
  }
  incr index
}

set failures [sram_check_access 5.0]
foreach failure $failures {
  utl::warn FLW 11 $failure
}
if {[llength $failures]} {
  utl::error FLW 12 "SRAM pin edges without 5 um of open core"
}

place_boundary_pins

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

write_db $build/floorplan.odb
