set design pcc_cluster
set build build/flow/pcc_cluster
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# flops that follow rst_n during shift and stay off the scan chains: the
# SRAM wrappers' reset flops
set plain_flops {*out_of_reset*}
source flow/common/platform.tcl

# the partition routes M1 to M6 and keeps M6 for its supply pins
set signal_layers M2-M6
set clock_layers M4-M6

# the logic fills a third of the core outside the SRAMs; one free site each
# side of every cell keeps the end-of-line and spacing rules of M1 and M2
# within the router's reach where the placer packs the logic closest
set cell_padding 1

# pins sit on the spine side, from the channel edge to mid-height, so that
# every copy brings them next to the spine near the die's centre line.
proc place_boundary_pins {} {
  set die [[ord::get_db_block] getDieArea]
  set high [expr {[ord::dbu_to_microns [$die dy]] / 2}]
  set_io_pin_constraint -region "right:2-$high" -pin_names [get_ports *]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}
