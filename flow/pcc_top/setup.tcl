set design pcc_top
set build build/flow/pcc_top
set macros {fakeram7_2048x39}

# flops that follow rst_n during shift and stay off the scan chains: the
# SRAM wrappers' reset flops and the per-cluster reset register
set plain_flops {*out_of_reset* *cluster_rst_n*}
source flow/common/platform.tcl

# the clusters as placed partitions: abstract LEF and one timing view a corner
set cluster_views build/flow/pcc_cluster/abstract
read_lef $cluster_views/pcc_cluster.lef
foreach corner $corners {
  read_liberty -corner $corner $cluster_views/pcc_cluster_$corner.lib
}

# the top routes M1 to M7; M8 and M9 carry only the supply
set signal_layers M2-M7
set clock_layers M4-M7

# AXI4, APB, clocks, resets and test pins on the west edge level with the
# west channel; the through bus enters north and leaves south in the spine
proc place_top_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set spine_x0 [$die xMin]
  set spine_x1 [$die xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcc_cluster"} continue
    set box [$inst getBBox]
    if {[$box xMax] < $centre_x} {
      set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
      set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
  }
  set spine_x0 [expr {[ord::dbu_to_microns $spine_x0] + 6}]
  set spine_x1 [expr {[ord::dbu_to_microns $spine_x1] - 6}]
  set channel_y [expr {[ord::dbu_to_microns [$die yMax]] / 2}]

  set west [get_ports {s_axi_* apb_* clk pclk rst_n presetn irq scan_* test_mode}]
  set_io_pin_constraint -region "left:[expr {$channel_y - 30}]-[expr {$channel_y + 30}]" -pin_names $west
  set_io_pin_constraint -region "top:$spine_x0-$spine_x1" -pin_names [get_ports cam_in_*]
  set_io_pin_constraint -region "bottom:$spine_x0-$spine_x1" -pin_names [get_ports cam_out_*]
  place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
}

# registers that a port reaches, or that reach a port, through logic alone:
# the registers whose clock arrival sign-off holds to the mean. clock,
# reset and test-control ports are left out, and a clock gate ends a path.
proc port_registers {block pattern} {
  set registers [dict create]
  foreach direction {INPUT OUTPUT} {
    set front {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getIoType] eq $direction
          && $name ni {clk pclk rst_n presetn scan_en test_mode}} {
        lappend front [$bterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set cells {}
        if {$direction eq "INPUT"} {
          foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
              lappend cells [$iterm getInst]
            }
          }
        } elseif {[$net getFirstOutput] ne "NULL"} {
          lappend cells [[$net getFirstOutput] getInst]
        }
        foreach inst $cells {
          set master [$inst getMaster]
          if {[$master isBlock] || [string match ICG* [$master getName]]} continue
          if {[$inst findITerm CLK] ne "NULL"} {
            dict set registers [$inst getName] $inst
            continue
          }
          foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {($direction eq "INPUT" && [$iterm isOutputSignal]) || ($direction eq "OUTPUT" && [$iterm isInputSignal])} {
              lappend next $other
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict values $registers]
}
