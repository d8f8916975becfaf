# port registers whose clock arrives well after the mean of all port
# registers get a leaf of their own, fed from the level of their branch that
# brings them nearest the mean, or their clock gate is fed from an earlier
# level. the tree's own buffers and its delay buffers are the levels, and a
# gate's output takes no new load. the ungated port registers in the spine
# came 100 ps after the mean on the leaves that clock_spread feeds through a
# repeater, and small gated groups of AXI response registers 90 ps after it
# behind the delay buffers of their gate's branch. feeding 120 gated
# registers from their gates' outputs as well slowed the gated trees, and
# hold repair ran out of buffers.
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_pin_of {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==$pin"] arrival_max_rise]
}

set registers {}
set total 0.0
foreach inst [port_registers $block *] {
  set pin [clock_pin_of $inst]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} continue
  set arrival [get_property $pin arrival_max_rise]
  lappend registers [list $inst $arrival]
  set total [expr {$total + $arrival}]
}
set mean [expr {$total / [llength $registers]}]
utl::info FLW 80 [format "clock: %d port registers, mean arrival %.1f ps" [llength $registers] $mean]

# late registers by their leaf
set late [dict create]
foreach entry $registers {
  lassign $entry inst arrival
  if {$arrival - $mean < 35} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Y"} continue
  dict lappend late [[$driver getInst] getName] [list $inst $arrival]
}

set retapped 0
dict for {leaf_name members} $late {
  set leaf [$block findInst $leaf_name]
  set leaf_delay [expr {[pin_arrival $leaf Y] - [pin_arrival $leaf A]}]

  # the registers are timed again here: a clock gate moved earlier for
  # another of its leaves has moved these too, and their first arrivals
  # would move it once more
  set average 0.0
  foreach item $members {
    set average [expr {$average + [pin_arrival [lindex $item 0] CLK]}]
  }
  set average [expr {$average / [llength $members]}]
  if {$average - $mean < 35} {
    utl::info FLW 85 [format "clock: %d port registers of %s now %.0f ps from the mean" \
      [llength $members] $leaf_name [expr {$average - $mean}]]
    continue
  }
  set wire [expr {$average - [pin_arrival $leaf Y]}]

  # candidate taps: the nets above the leaf up to the first clock gate
  set best_net NULL
  set best_error [expr {abs([pin_arrival $leaf Y] + $wire - $mean)}]
  set net [[$leaf findITerm A] getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set estimate [expr {[pin_arrival $source [[$driver getMTerm] getName]] + $leaf_delay + $wire}]
    if {[string match BUF* [[$source getMaster] getName]] && abs($estimate - $mean) < $best_error - 10} {
      set best_net $net
      set best_error [expr {abs($estimate - $mean)}]
    }
    if {![string match BUF* [[$source getMaster] getName]] || [$source findITerm A] eq "NULL"} break
    set net [[$source findITerm A] getNet]
  }

  # a leaf of a branch behind a clock gate: the gate itself is fed earlier,
  # which moves its whole branch
  set gate NULL
  set driver [[[$leaf findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set gate $source
      break
    }
    if {![string match BUF* [[$source getMaster] getName]] || [$source findITerm A] eq "NULL"} break
    set driver [[[$source findITerm A] getNet] getFirstOutput]
  }
  if {$best_net eq "NULL" && $gate ne "NULL"} {
    set gate_net [[$gate findITerm CLK] getNet]
    set lateness $best_error
    set net $gate_net
    for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {![string match BUF* [[$source getMaster] getName]] || [$source findITerm A] eq "NULL"} break
      set net [[$source findITerm A] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set gain [expr {[pin_arrival $gate CLK] - [pin_arrival [$driver getInst] Y]}]
      set error [expr {abs($lateness - $gain)}]
      if {$error < $best_error - 10} {
        set best_net $net
        set best_gain $gain
        set best_error $error
      }
    }
    if {$best_net ne "NULL"} {
      set clock_input [$gate findITerm CLK]
      $clock_input disconnect
      $clock_input connect $best_net
      utl::info FLW 83 [format "clock: gate %s of %d late port registers fed from %s, %.0f ps earlier" \
        [$gate getName] [llength $members] [$best_net getName] $best_gain]
      estimate_parasitics -placement
      incr retapped
      continue
    }
  }
  if {$best_net eq "NULL"} {
    utl::info FLW 84 [format "clock: %d late port registers of %s keep their leaf" [llength $members] $leaf_name]
    continue
  }

  # the new leaf stands at the centre of its registers
  set xs {}
  set ys {}
  foreach item $members {
    lassign [[lindex $item 0] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set name clkport_$retapped
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_port_$retapped]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $best_net
  [$buffer findITerm Y] connect $leaf_net
  foreach item $members {
    set clock_input [[lindex $item 0] findITerm CLK]
    $clock_input disconnect
    $clock_input connect $leaf_net
  }
  utl::info FLW 81 [format "clock: %d port registers of %s on %s, fed from %s (%.0f ps from the mean)" \
    [llength $members] $leaf_name $name [$best_net getName] $best_error]
  estimate_parasitics -placement
  incr retapped
}
global_connect
utl::info FLW 82 "clock: $retapped leaves added for late port registers"
