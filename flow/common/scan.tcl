# scan flop swap. Flops whose names match one of keep_patterns stay plain
# and off the chains: the reset register and the SRAM wrappers' reset flops
# must follow rst_n during shift.
proc scan_swap {scan_enable {keep_patterns {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set keep 0
    foreach pattern $keep_patterns {
      if {[string match $pattern [$inst getName]]} {
        set keep 1
      }
    }
    if {$keep && [string match DFFHQNx* $master]} {
      utl::info FLW 2 "scan: [$inst getName] stays off the chains"
      incr kept
    } elseif {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master -> drive vt]} {
      # dbInst swapMaster needs equal pin lists, so the flop is made anew
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
      foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SE] connect $enable_net
      incr swapped
    } elseif {[string match ICGx*_ASAP7_75t_* $master]} {
      # clockgate ties SE low; shift mode opens every gate through it
      set test_enable [$inst findITerm SE]
      set net [$test_enable getNet]
      if {$net eq "NULL" || [scan_tied_low $net]} {
        $test_enable disconnect
        $test_enable connect $enable_net
        scan_remove_dangling $net
      }
    }
  }
  utl::info FLW 1 "scan: $swapped flops swapped to SDFH, $kept kept plain"
  if {[llength $keep_patterns] > 0 && $kept == 0} {
    utl::error FLW 3 "scan: no flop matches $keep_patterns"
  }
  return $swapped
}

proc scan_tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# scan flops by the clock port that reaches them through gates and buffers
proc scan_flops_by_clock {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      dict lappend groups [scan_clock_source [[$inst findITerm CLK] getNet]] $inst
    }
  }
  return $groups
}

proc scan_clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# chains are cut from one serpentine walk over horizontal bands, so each
# chain keeps to a compact region. with two sides, the walk covers the west
# half first and then the east half, so that no hop crosses the middle of
# the die. a chain never ends on a synchronizer stage, where the shifted
# value could be metastable.
proc scan_order {flops chain_count {exclude_end {*sync*}} {sides 1}} {
  set die [[ord::get_db_block] getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set band_count [expr {$chain_count * 4}]
  set band_height [expr {double([$die dy]) / $band_count}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set side [expr {$sides > 1 && $x >= $centre_x}]
    set band [expr {min($band_count - 1, int(($y - [$die yMin]) / $band_height))}]
    if {$side} {
      set band [expr {2 * $band_count - 1 - $band}]
    }
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set per_chain [expr {int(ceil(double([llength $ordered]) / $chain_count))}]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {[llength $members] > 1 && [string match $exclude_end [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }
    lappend chains $members
  }
  return $chains
}

# thread one chain from an input port: whatever the port drove (a
# partition's chain) moves to the tail, or the tail drives the output port.
proc scan_thread {members input {output ""}} {
  set block [ord::get_db_block]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set tail [$inst findITerm QN]
    set net [$tail getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $tail connect $net
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  if {$output ne ""} {
    set old [$output getNet]
    $output disconnect
    $output connect $net
    scan_remove_dangling $old
  }
}

# thread one chain between the net that drives an output port and the port,
# ending on the member nearest the port
proc scan_thread_tail {members output} {
  set block [ord::get_db_block]
  set port_box [$output getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set distance {apply {{inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
  }}}
  if {[{*}$distance [lindex $members 0] $port_x $port_y] < [{*}$distance [lindex $members end] $port_x $port_y]} {
    set members [lreverse $members]
  }
  set net [$output getNet]
  $output disconnect
  $net rename "[$output getName]_head"
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set tail [$inst findITerm QN]
    set net [$tail getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $tail connect $net
    }
  }
  $output connect $net
}

# a partition: every flop on one clock, chains from scan_in to scan_out
proc scan_stitch {scan_in scan_out chain_count} {
  set flops {}
  dict for {clock members} [scan_flops_by_clock] {
    lappend flops {*}$members
  }
  if {![llength $flops]} {
    utl::error FLW 2 "scan: no scan flops to stitch"
  }
  set lengths {}
  set chain 0
  foreach members [scan_order $flops $chain_count] {
    scan_thread $members [scan_port $scan_in $chain] [scan_port $scan_out $chain]
    lappend lengths [llength $members]
    incr chain
  }
  utl::info FLW 3 "scan: [llength $flops] flops in $chain_count chains of [join $lengths {, }]"
  return $lengths
}

# tie cells left without a load once the outputs are stitched
proc scan_remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# bus bits are named with escaped brackets after read_verilog
proc scan_port {bus bit} {
  set block [ord::get_db_block]
  foreach name [list "$bus\\\[$bit\\\]" "$bus\[$bit\]"] {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      return $port
    }
  }
  utl::error FLW 4 "scan: no port $bus\[$bit\]"
}
