source flow/pcc_top/setup.tcl
set start $::env(ECO_START)
set start_spef $::env(ECO_SPEF)
set eco_build $::env(ECO_BUILD)
source $::env(ECO_CONES)
read_db $start
design_settings
set ::clock_tree_built 1
file mkdir $eco_build/reports

# released timing, for the clock leaf and the repair. the SDC counts its
# port budgets from the built tree, so it is read on the parasitics, which
# are read again after it, as in the release's ECO rounds
proc read_start_parasitics {} {
  if {$::start_spef eq ""} {
    estimate_parasitics -placement
    return
  }
  foreach corner $::corners {
    read_spef -corner $corner $::start_spef
  }
}
read_start_parasitics
read_sdc constraints/pcc_top.func.sdc
set_propagated_clock [all_clocks]
read_start_parasitics
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 110 [format "eco irq: released top read, WNS %.1f ps, hold %.1f ps" $wns $hold]

set block [ord::get_db_block]
set db [ord::get_db]
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} [string trimleft $name \\]]
}
proc net_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend members [$bterm getName]
  }
  return [lsort $members]
}
proc new_net {name} {
  return [odb::dbNet_create $::block [regsub -all {[^A-Za-z0-9_.]} $name _]]
}
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the start as it stands
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set members_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set members_before [$net getName] [net_members $net]
  }
}

# fill comes out and goes back, except where a new cell stands
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# registers by their synthesized name
proc find_register {synth_name} {
  set inst [$::block findInst [db_name $synth_name]]
  if {$inst eq "NULL"} {
    utl::error FLW 111 "eco irq: register $synth_name is not in the released top"
  }
  return $inst
}
set changed_registers [lsort -unique [concat $eco_new_registers $eco_data_registers $eco_clocked_registers]]
set anchor_x 0
set anchor_y 0
set anchors 0
foreach register [concat $eco_data_registers $eco_clocked_registers] {
  set full [dict get $eco_registers $register]
  set inst [find_register [lindex [dict get $eco_synth_names $register] 0]]
  lassign [location $inst] x y
  set anchor_x [expr {$anchor_x + $x}]
  set anchor_y [expr {$anchor_y + $y}]
  incr anchors
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]
utl::info FLW 112 [format "eco irq: changed registers centred at (%.1f, %.1f) um" $anchor_x $anchor_y]

# a net of the start that carries the boundary signal: through buffers the
# copy nearest the changed registers, so that no long branch is added
proc buffered_copies {net} {
  set copies [list $net]
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend copies [$output getNet]
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $copies
}
proc nearest_copy {net} {
  set best $net
  set best_distance 1e9
  foreach copy [buffered_copies $net] {
    set driver [$copy getFirstOutput]
    if {$driver eq "NULL"} {
      set bterm [lindex [$copy getBTerms] 0]
      lassign [$bterm getFirstPinLocation] found x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
    } else {
      lassign [location [$driver getInst]] x y
    }
    set distance [expr {abs($x - $::anchor_x) + abs($y - $::anchor_y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# scan enable as the nearest flop of the changed ones has it
set scan_enable [[[find_register [lindex [dict get $eco_synth_names [lindex $eco_data_registers 0]] 0]] findITerm SE] getNet]

# new registers: scan flops under their synthesized names
set nets [dict create]
set added {}
foreach register $eco_new_registers {
  lassign [dict get $eco_synth_names $register] synth_name
  lassign [dict get $eco_registers $register] master data clock output
  set scan_master [string map {DFFHQN SDFH} $master]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $synth_name]]
  lappend added $inst
  set net [new_net "eco_irq_$register"]
  [$inst findITerm QN] connect $net
  dict set nets $output $net
  [$inst findITerm SE] connect $scan_enable
}

# cone cells under new names, their inner nets made new
dict for {name cell} $eco_cells {
  lassign $cell master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_irq$name"]
  lappend added $inst
  foreach {pin net_name} $connections {
    if {[dict exists $eco_boundary $net_name] || ([string match ICG* $master] && $pin eq "GCLK")} continue
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [new_net "eco_irq_net$net_name"]
    }
  }
}

# boundary nets on the start
proc boundary_net {net_name} {
  set leaf [dict get $::eco_boundary $net_name]
  switch [lindex $leaf 0] {
    register {
      lassign $leaf kind register synth_name pin
      if {[dict exists $::nets $net_name]} {
        return [dict get $::nets $net_name]
      }
      set net [[[find_register $synth_name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 113 "eco irq: $synth_name/$pin has no net"
      }
      return [nearest_copy $net]
    }
    macro {
      lassign $leaf kind inst_name pin
      set net [[[$::block findInst [db_name $inst_name]] findITerm $pin] getNet]
      return [nearest_copy $net]
    }
    port {
      return [nearest_copy [[$::block findBTerm [lindex $leaf 1]] getNet]]
    }
    const {
      # only a clock gate's test enable is tied in synthesis
      return $::scan_enable
    }
  }
  utl::error FLW 114 "eco irq: no boundary rule for $net_name ($leaf)"
}

# connections of the copied cells; a gate's clock waits for the leaf
dict for {name cell} $eco_cells {
  lassign $cell master connections
  set inst [$block findInst "eco_irq$name"]
  foreach {pin net_name} $connections {
    if {[string match ICG* $master] && $pin eq "CLK"} continue
    if {[string match ICG* $master] && $pin eq "GCLK"} {
      set net [new_net "eco_irq_gclk$name"]
      $net setSigType CLOCK
      dict set nets $net_name $net
    } elseif {[dict exists $nets $net_name] && ![dict exists $eco_boundary $net_name]} {
      set net [dict get $nets $net_name]
    } else {
      set net [boundary_net $net_name]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || $net eq "NULL"} {
      utl::error FLW 125 "eco irq: cannot connect eco_irq$name/$pin ($master) to $net_name"
    }
    [$inst findITerm $pin] connect $net
  }
}

# data inputs of the new and changed registers; the old inputs' cones are
# what the sweep below may remove
set replaced {}
foreach register [concat $eco_new_registers $eco_data_registers] {
  lassign [dict get $eco_synth_names $register] synth_name
  lassign [dict get $eco_registers $register] master data clock output
  set inst [find_register $synth_name]
  set pin [$inst findITerm D]
  if {[$pin getNet] ne "NULL"} {
    lappend replaced [$pin getNet]
  }
  $pin disconnect
  if {[dict exists $eco_boundary $data]} {
    $pin connect [boundary_net $data]
  } else {
    $pin connect [dict get $nets $data]
  }
}

# clock leaf for the new flops and the new gate: a leaf of the clk tree
# within reach of the changed registers whose sinks arrive nearest the
# tree's mean at SS, that clocks no port register (sign-off holds those to
# their own mean) and that has room for the added sinks
proc gated_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}
proc clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}
set port_registers [dict create]
foreach inst [port_registers $block *] {
  dict set port_registers [$inst getName] 1
}
set total 0.0
set count 0
set leaves [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set arrival [clock_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]]
  if {$arrival eq ""} continue
  set total [expr {$total + $arrival}]
  incr count
  dict lappend leaves [$net getName] [list [$inst getName] $arrival]
}
set mean [expr {$total / $count}]
utl::info FLW 115 [format "eco irq: %d clk registers on leaf buffers, mean arrival %.1f ps at SS" $count $mean]
set reach 60.0
set best ""
set best_score 1e9
set report [open $eco_build/reports/eco_irq_leaves.txt w]
puts $report "leaf | driver at | sinks | mean arrival SS (ps) | from tree mean (ps) | port registers | gated | distance (um)"
dict for {leaf members} $leaves {
  set net [$block findNet $leaf]
  lassign [location [[$net getFirstOutput] getInst]] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$distance > $reach} continue
  set ports 0
  set sum 0.0
  foreach member $members {
    lassign $member name arrival
    set sum [expr {$sum + $arrival}]
    if {[dict exists $port_registers $name]} {
      incr ports
    }
  }
  set sinks [llength [$net getITerms]]
  set arrival [expr {$sum / [llength $members]}]
  set offset [expr {$arrival - $mean}]
  set gated [gated_leaf $net]
  puts $report [format "%s | %.1f %.1f | %d | %.1f | %+.1f | %d | %s | %.1f" $leaf $x $y [expr {$sinks - 1}] $arrival $offset $ports [expr {$gated ? "yes" : "no"}] $distance]
  if {$ports > 0 || $gated} continue
  set score [expr {abs($offset) + 0.1 * $distance}]
  if {$score < $best_score} {
    set best $leaf
    set best_score $score
  }
}
close $report
if {$best eq ""} {
  utl::error FLW 116 "eco irq: no free-running clock leaf within $reach um without port registers"
}
# the new sinks get a leaf buffer of their own beside the chosen leaf's,
# on the same parent net, so that no existing clock pin takes their load
set sibling [[$block findNet $best] getFirstOutput]
set sibling_inst [$sibling getInst]
set leaf_buffer [odb::dbInst_create $block [$sibling_inst getMaster] eco_irq_clkbuf]
[$leaf_buffer findITerm A] connect [[$sibling_inst findITerm A] getNet]
set leaf_net [new_net eco_irq_clknet]
$leaf_net setSigType CLOCK
[$leaf_buffer findITerm Y] connect $leaf_net
lappend added $leaf_buffer
utl::info FLW 117 "eco irq: new sinks on leaf buffer eco_irq_clkbuf beside [$sibling_inst getName], leaf $best (see reports/eco_irq_leaves.txt)"
foreach register $eco_new_registers {
  lassign [dict get $eco_synth_names $register] synth_name
  lassign [dict get $eco_registers $register] master data clock output
  set inst [find_register $synth_name]
  if {[dict exists $eco_gate_outputs $clock]} {
    [$inst findITerm CLK] connect [dict get $nets $clock]
  } else {
    [$inst findITerm CLK] connect $leaf_net
  }
}
# a new gate takes its clock from the parent net itself, as a leaf buffer
# does, so that its flops are clocked no later than the leaves beside it;
# behind the new leaf buffer they came 30 ps later, and hold missed by
# 14.6 ps at FF on a trial run
dict for {gate registers} $eco_gates {
  [[$block findInst "eco_irq$gate"] findITerm CLK] connect [[$sibling_inst findITerm A] getNet]
}

# registers that move onto the new gate
foreach register $eco_clocked_registers {
  lassign [dict get $eco_synth_names $register] synth_name
  lassign [dict get $eco_registers $register] master data clock output
  set pin [[find_register $synth_name] findITerm CLK]
  $pin disconnect
  $pin connect [dict get $nets $clock]
}

# sweep the replaced cones: from each old data input back through cells
# that no longer drive anything. flops, gates, partitions and macros stay.
set swept {}
set front $replaced
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} continue
    set loads 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        set loads [expr {$loads + [llength [$other getITerms]] - 1 + [llength [$other getBTerms]]}]
      } else {
        lappend inputs $other
      }
    }
    if {$loads > 0} continue
    lappend swept "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    lappend next {*}$inputs
    lappend replaced {*}$inputs
  }
  set front [lsort -unique $next]
}
foreach net [lsort -unique $replaced] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach net [$block getNets] {
  if {[string match eco_irq* [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set handle [open $eco_build/reports/eco_irq_swept.txt w]
puts $handle [join $swept \n]
close $handle
utl::info FLW 118 "eco irq: [llength $added] cells added, [llength $swept] swept"

# first places: each new cell at the mean of the placed cells it connects,
# repeated so that inner cells follow, then legalized with every start cell
# locked
foreach inst $added {
  $inst setLocation [ord::microns_to_dbu $anchor_x] [ord::microns_to_dbu $anchor_y]
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [location [$other getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr pins
      }
    }
    if {$pins > 0} {
      $inst setLocation [ord::microns_to_dbu [expr {$sum_x / $pins}]] [ord::microns_to_dbu [expr {$sum_y / $pins}]]
    }
  }
}
# the new gate and the leaf buffer stand among the sinks they drive
proc centre_on_sinks {driver net} {
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver} continue
    lassign [location [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  $driver setLocation [ord::microns_to_dbu [expr {$sum_x / $sinks}]] [ord::microns_to_dbu [expr {$sum_y / $sinks}]]
}
dict for {gate registers} $eco_gates {
  set inst [$block findInst "eco_irq$gate"]
  centre_on_sinks $inst [[$inst findITerm GCLK] getNet]
}
centre_on_sinks $leaf_buffer $leaf_net
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# scan: the new flops go between two members of the clk segment that holds
# the changed registers, nearest first; no chain head or tail is touched
set sum_x 0.0
set sum_y 0.0
foreach register $eco_new_registers {
  lassign [location [find_register [lindex [dict get $eco_synth_names $register] 0]]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $eco_new_registers]}]
set centre_y [expr {$sum_y / [llength $eco_new_registers]}]
# the member ahead of which they go is a flop of the leaf beside the new
# leaf buffer, so that the last link has no clock skew to speak of; ahead of
# a register on a gated leaf it missed hold by 48 ps
set members {}
foreach iterm [[$block findNet $best] getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $before [$inst getName]]} {
    lappend members $inst
  }
}
set member ""
set member_distance 1e9
foreach inst $members {
  set input [[$inst findITerm SI] getNet]
  if {$input eq "NULL" || [llength [$input getBTerms]] > 0 || [$input getFirstOutput] eq "NULL"} continue
  if {[llength [[[$inst findITerm QN] getNet] getBTerms]] > 0} continue
  lassign [location $inst] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $member_distance} {
    set member $inst
    set member_distance $distance
  }
}
if {$member eq ""} {
  utl::error FLW 119 "eco irq: no flop of leaf $best stands inside a chain"
}
set member_input [$member findITerm SI]
set chain_net [$member_input getNet]
set previous [$chain_net getFirstOutput]
lassign [location [$previous getInst]] from_x from_y
set left {}
foreach register $eco_new_registers {
  lappend left [find_register [lindex [dict get $eco_synth_names $register] 0]]
}
set order {}
while {[llength $left] > 0} {
  set nearest ""
  set nearest_distance 1e9
  foreach inst $left {
    lassign [location $inst] x y
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  lassign [location $nearest] from_x from_y
}
set net $chain_net
foreach inst $order {
  [$inst findITerm SI] connect $net
  set net [[$inst findITerm QN] getNet]
}
$member_input disconnect
$member_input connect $net
set handle [open $eco_build/reports/eco_irq_scan.txt w]
puts $handle "chain link before [$member getName], after [[$previous getInst] getName]"
foreach inst $order {
  puts $handle [$inst getName]
}
close $handle
utl::info FLW 120 "eco irq: [llength $order] flops stitched ahead of [$member getName]"

# slew, setup and hold of the new logic on estimates, the rest extracted;
# margins as the release's routed repair. a second pass repairs on the
# legal places: on the first pass's places the new nets read up to 18 ps
# slower, and hold was 17 ps short once legalized.
# each repair step estimates every net again, so the start's extraction is
# read back before the next one
proc read_eco_parasitics {} {
  estimate_parasitics -placement
  if {$::start_spef ne ""} {
    foreach corner $::corners {
      read_spef -corner $corner $::start_spef
    }
  }
}
for {set pass 1} {$pass <= 2} {incr pass} {
  read_eco_parasitics
  repair_design -slew_margin 25 -cap_margin 10
  read_eco_parasitics
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
  read_eco_parasitics
  repair_timing -hold -hold_margin 8 -setup_margin 0 -skip_pin_swap -skip_gate_cloning
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 121 [format "eco irq: repair pass %d, WNS %.1f ps, hold %.1f ps, new nets on estimates" $pass $wns $hold]
  # a start cell keeps its outline, so that it need not move: a resize to
  # another width goes back, a swap of threshold flavour stays
  set fresh {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend fresh $inst
      continue
    }
    set old [$db findMaster [lindex [dict get $before $name] 0]]
    if {[$inst getMaster] eq $old} continue
    if {[[$inst getMaster] getWidth] != [$old getWidth]} {
      utl::info FLW 122 "eco irq: start cell $name back from [[$inst getMaster] getName] to [$old getName]"
      $inst swapMaster $old
    } else {
      lappend resized "$name [$old getName] [[$inst getMaster] getName]"
    }
  }
  set handle [open $eco_build/reports/eco_irq_resized.txt w]
  puts $handle [join $resized \n]
  close $handle
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $fresh $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
# the resizer times every net on estimates, the start's clock tree too, and
# so misses hold that the start's extraction shows at the new and changed
# registers. those endpoints get hold buffers one at a time, on the
# extraction with the new nets estimated, while their setup allows.
set eco_endpoints [dict create]
foreach register $changed_registers {
  dict set eco_endpoints [find_register [lindex [dict get $eco_synth_names $register] 0]] 1
}
dict set eco_endpoints $member 1
set inserted 0
read_eco_parasitics
# a later search frees the paths of an earlier one, so the endpoints are
# read out before their setup is searched
set candidates {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 8] {
  set pin [$path pin]
  set inst [$block findInst [db_name [get_full_name [get_cells -of_objects $pin]]]]
  if {$inst eq "NULL" || ![dict exists $eco_endpoints $inst]} continue
  lappend candidates [list [get_full_name $pin] [get_property $path slack]]
}
set short {}
foreach item $candidates {
  lassign $item pin slack
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0] slack]
  if {$setup < 100} {
    utl::warn FLW 129 "eco irq: $pin hold $slack ps, setup only $setup ps"
    continue
  }
  lappend short $item
}

# one pass only: OpenSTA stopped on an assertion when the paths were
# searched again after the insertion. the delay cell follows the deficit.
foreach item $short {
  lassign $item pin slack
  set deficit [expr {8 - $slack}]
  set cell [expr {$deficit <= 10 ? "HB1xp67_ASAP7_75t_R" : ($deficit <= 20 ? "HB2xp67_ASAP7_75t_R" : "HB3xp67_ASAP7_75t_R")}]
  incr inserted
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell \
    -buffer_name eco_irq_hold$inserted -net_name eco_irq_hold_net$inserted
  utl::info FLW 133 [format "eco irq: %s before %s, hold %.1f ps" $cell $pin $slack]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set fresh {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend fresh $inst
  }
}
utl::info FLW 127 "eco irq: $inserted hold buffers at the new and changed registers"
read_eco_parasitics
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 128 [format "eco irq: legal places, WNS %.1f ps, hold %.1f ps, new nets on estimates" $wns $hold]
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $eco_build/reports/eco_irq_placed_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $eco_build/reports/eco_irq_placed_setup.rpt

# fill back where no new cell stands
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master_name origin orient
  set master [$db findMaster $master_name]
  lassign $origin x y
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set clash 0
  foreach inst $fresh {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x < [$box xMax] && [$box yMin] < $y1 && $y < [$box yMax]} {
      set clash 1
      break
    }
  }
  if {$clash} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
set handle [open $eco_build/reports/eco_irq_fill_dropped.txt w]
puts $handle [join $dropped \n]
close $handle
utl::info FLW 123 "eco irq: $restored fillers back in place, [llength $dropped] under new cells"
global_connect

# nets to route again: every net whose pins changed, and the signal nets of
# the cells beside a new one. clock nets are routed again only where their
# own pins changed.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $members_before $name] && [dict get $members_before $name] eq [net_members $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
set reach [ord::microns_to_dbu 0.5]
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [lsearch -exact $fresh $inst] >= 0} continue
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set near 0
  foreach other $fresh {
    set other_box [$other getBBox]
    if {[$box xMin] <= [$other_box xMax] + $reach && [$other_box xMin] <= [$box xMax] + $reach
        && [$box yMin] <= [$other_box yMax] + $reach && [$other_box yMin] <= [$box yMax] + $reach} {
      set near 1
      break
    }
  }
  if {!$near} continue
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
}
# pins that stopped an earlier attempt's router (DRT-1231): their nets
# are routed again as well
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set handle [open $::env(ECO_ACCESS_PINS)]
  foreach pin [split [read $handle] \n] {
    if {$pin eq ""} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::warn FLW 126 "eco irq: no instance for $pin"
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
    utl::info FLW 132 "eco irq: [$net getName] routed again for $pin"
  }
  close $handle
}
set rerouted [lsort -unique $rerouted]
set handle [open $eco_build/reports/eco_irq_rerouted.txt w]
puts $handle [join $rerouted \n]
close $handle
utl::info FLW 124 "eco irq: [llength $fresh] cells new, $neighbours beside them, [llength $rerouted] nets to route"
write_db $eco_build/eco_place.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  exit
}
global_route -end_incremental -congestion_report_file $eco_build/reports/eco_irq_congestion.rpt

file delete $eco_build/reports/eco_irq_drc.rpt
detailed_route -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1 \
  -output_drc $eco_build/reports/eco_irq_drc.rpt
check_antennas -report_file $eco_build/reports/eco_irq_antenna.rpt
write_db $eco_build/eco_route.odb
