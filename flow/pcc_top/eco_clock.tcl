source flow/pcc_top/setup.tcl
set start $::env(ECO_START)
set start_spef $::env(ECO_SPEF)
set eco_build $::env(ECO_BUILD)
read_db $start
design_settings
set ::clock_tree_built 1
file mkdir $eco_build/reports
set block [ord::get_db_block]
set db [ord::get_db]
set limit_ps 60.0

# the start's extraction, with the SDC read on it and the SPEF read again
proc read_start_parasitics {} {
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
utl::info FLW 140 [format "eco clock: start read, WNS %.1f ps, hold %.1f ps" $wns $hold]

proc plain {name} {
  return [string map {\\ ""} $name]
}
proc db_find {kind name} {
  set found [$::block find$kind $name]
  if {$found eq "NULL"} {
    set found [$::block find$kind [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $found
}
proc pin_name {iterm} {
  return [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}
proc sta_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {[llength $pin] != 1} {
    utl::error FLW 141 "eco clock: no timing pin $name"
  }
  return $pin
}
proc tt_slew {name} {
  sta::redirect_string_begin
  report_slews -scenes typical -digits 3 [sta_pin $name]
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    utl::error FLW 142 "eco clock: no slew at $name"
  }
  return [expr {max($rise, $fall)}]
}
proc ss_arrival {name} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 [sta_pin $name]
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 143 "eco clock: no clock arrival at $name"
  }
  return $late
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}
proc net_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [pin_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend members [$bterm getName]
  }
  return [lsort $members]
}

# clock network from the clock ports through buffers, inverters and gates:
# every input pin on it, with its net
proc clock_pins {} {
  set front {}
  foreach port {clk pclk} {
    lappend front [[$::block findBTerm $port] getNet]
  }
  set seen [dict create]
  set pins {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lappend pins [list $iterm $net]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|HB|ICG)} [$master getName]]} continue
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $pins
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
set start_pins [clock_pins]
set over [dict create]
set handle [open $eco_build/reports/eco_clock_start_slews.txt w]
foreach item $start_pins {
  lassign $item iterm net
  set name [pin_name $iterm]
  set slew [tt_slew $name]
  puts $handle [format "%s %.2f %s" $name $slew [plain [$net getName]]]
  if {$slew > $limit_ps} {
    dict lappend over [$net getName] [list $name $slew]
  }
}
close $handle
utl::info FLW 144 "eco clock: [llength $start_pins] clock pins, [dict size $over] nets with a pin over $limit_ps ps at TT"

# sites: each net with a pin over the limit. its far loads, those within
# 20 um of a pin over the limit or nearer to one than to the driver, get a
# driver of their own (a load 57 um out on the far side, left with the
# driver, came 13 ps early on a search once the others had gone): a clone of a
# buffer that also drives near loads, the buffer itself moved where it
# drives only far loads from a short input, and a repeater behind a clock
# gate or a long trunk wire.
set sites {}
dict for {net_name pins} $over {
  set net [$block findNet $net_name]
  if {[$net getFirstOutput] eq "NULL"} {
    utl::error FLW 157 "eco clock: [plain $net_name] has a pin over the limit and no cell driving it"
  }
  set driver [[$net getFirstOutput] getInst]
  set driver_at [centre $driver]
  set over_at {}
  foreach pin $pins {
    set slash [string last / [lindex $pin 0]]
    lappend over_at [centre [db_find Inst [string range [lindex $pin 0] 0 [expr {$slash - 1}]]]]
  }
  set far {}
  set near {}
  set farthest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set at [centre [$iterm getInst]]
    set farthest [expr {max($farthest, [distance_um $driver_at $at])}]
    set closest 1e9
    foreach point $over_at {
      set closest [expr {min($closest, [distance_um $point $at])}]
    }
    if {$closest <= 20.0 || $closest < [distance_um $driver_at $at]} {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set far_at [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  set master [[$driver getMaster] getName]
  set input_net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  # options: kind, cell, fraction of the way from the driver to the far
  # loads, and the driver's own cell ("-" keeps it)
  set options {}
  # behind a clock gate the repeater stands beside the gate, where it has
  # a legal place of its own; on the line to the far load it landed where
  # legalizing put it off the store SRAMs, and its arrival changed by up to
  # 15 ps from one trial to the next. its size sets the arrival: on a trial
  # BUFx2 came about 10 ps late and BUFx3 about 17 ps early.
  if {[string match ICG* $master]} {
    foreach cell {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L} {
      lappend options [list repeater $cell 0.0 -]
    }
  } else {
    foreach fraction {0.1 0.2 0.3 0.5 0.7} {
      lappend options [list repeater $master $fraction -]
    }
  }
  # a clone takes the far loads, and its size sets their arrival; the
  # driver, left with the near loads, is made smaller so that theirs stays
  # too. on the first run a clone of the driver's own size came 7 to 21 ps
  # early, the near loads the most; on a search over sizes, clones of
  # BUFx6f and larger came 5 to 25 ps early and BUFx4 10 to 13 ps late.
  set vt [lindex [split $master _] end]
  if {[string match BUF* $master] && [llength $near] > 0} {
    foreach fraction {0.4 0.7} {
      foreach cell {BUFx3 BUFx4 BUFx4f BUFx5 BUFx8} {
        foreach smaller {- BUFx4 BUFx4f BUFx5 BUFx8 BUFx10} {
          set driver_cell [expr {$smaller eq "-" ? "-" : "${smaller}_ASAP7_75t_$vt"}]
          lappend options [list clone ${cell}_ASAP7_75t_$vt $fraction $driver_cell]
        }
      }
    }
  }
  set feed [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
  if {[string match BUF* $master] && [llength $near] == 0 && $feed ne "NULL"
      && [distance_um $driver_at [centre [$feed getInst]]] < 10.0} {
    foreach fraction {0.4 0.6 0.75 0.9} {
      lappend options [list move $master $fraction -]
    }
  }
  # a lone far buffer pulled toward the driver drives the rest of the way;
  # a larger driver takes part of the slew on the longer half, and the
  # pulled buffer in a slower threshold gives back the time that the
  # larger driver takes off a trunk
  set pulled [[lindex $far 0] getInst]
  if {[llength $far] == 1 && [string match BUF* [[$pulled getMaster] getName]]} {
    set larger_cells [expr {[string match BUF* $master] ? [list - BUFx12f_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt] : [list -]}]
    set pulled_master [[$pulled getMaster] getName]
    set pulled_cells [list $pulled_master]
    set slower [dict get {SL L L R R R} [lindex [split $pulled_master _] end]]
    set slower_master [regsub {_[A-Z]+$} $pulled_master _$slower]
    if {$slower_master ne $pulled_master && [$::db findMaster $slower_master] ne "NULL"} {
      lappend pulled_cells $slower_master
    }
    foreach fraction {0.03 0.05 0.07 0.1 0.15 0.2} {
      foreach larger $larger_cells {
        if {$larger eq $master} continue
        foreach pulled_cell $pulled_cells {
          lappend options [list pull $pulled_cell $fraction $larger]
        }
      }
    }
  }
  # a far load's arrival is read at its output, where its sinks see it
  set watch {}
  foreach iterm [concat $far $near] {
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || ([$load findITerm CLK] ne "NULL" && ![string match ICG* [[$load getMaster] getName]])} {
      lappend watch [pin_name $iterm]
      continue
    }
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend watch [pin_name $output]
      }
    }
  }
  set index [llength $sites]
  # arrivals count from the input of the cell that feeds the driver, so
  # that a change at a site upstream drops out of this site's figures
  set reference ""
  if {$feed ne "NULL"} {
    foreach iterm [[$feed getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set reference [pin_name $iterm]
      }
    }
  }
  lappend sites [dict create net $net driver $driver kind none far $far near $near options $options \
    driver_at $driver_at far_at $far_at input_net $input_net watch $watch index $index reference $reference]
  utl::info FLW 145 [format "eco clock: site %d %s, driver %s (%s), %d far and %d near loads, farthest %.1f um, %d options" \
    $index [plain $net_name] [plain [$driver getName]] $master [llength $far] [llength $near] $farthest [llength $options]]
}

# a site's change and its undoing; the new cell and net keep one name.
# the cells that the change places or resizes are returned for legalizing.
proc apply_option {site option} {
  lassign $option kind cell fraction driver_cell
  lassign [dict get $site driver_at] x0 y0
  lassign [dict get $site far_at] x1 y1
  set master [$::db findMaster $cell]
  set index [dict get $site index]
  switch $kind {
    move {
      set inst [dict get $site driver]
    }
    pull {
      set inst [[lindex [dict get $site far] 0] getInst]
      set fraction [expr {1.0 - $fraction}]
      if {[[$inst getMaster] getName] ne $cell} {
        $inst swapMaster $master
      }
    }
    default {
      set inst [odb::dbInst_create $::block $master eco_clock_buf$index]
      set net [odb::dbNet_create $::block eco_clock_net$index]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      if {$kind eq "clone"} {
        [$inst findITerm A] connect [dict get $site input_net]
      } else {
        [$inst findITerm A] connect [dict get $site net]
      }
      foreach iterm [dict get $site far] {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  set x [expr {int($x0 + $fraction * ($x1 - $x0))}]
  set y [expr {int($y0 + $fraction * ($y1 - $y0))}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set touched [list $inst]
  if {$driver_cell ne "-"} {
    set driver [dict get $site driver]
    $driver swapMaster [$::db findMaster $driver_cell]
    lappend touched $driver
  }
  return $touched
}
# legal places for the given cells with every other placed cell locked
proc legalize {cells} {
  set free [dict create]
  foreach inst $cells {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
proc undo_option {site option} {
  set index [dict get $site index]
  switch [lindex $option 0] {
    move - pull {
      set inst [expr {[lindex $option 0] eq "move" ? [dict get $site driver] : [[lindex [dict get $site far] 0] getInst]}]
      lassign [dict get $::before [$inst getName]] master location
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$::db findMaster $master]
      }
      $inst setLocation {*}$location
    }
    default {
      foreach iterm [dict get $site far] {
        $iterm disconnect
        $iterm connect [dict get $site net]
      }
      odb::dbInst_destroy [$::block findInst eco_clock_buf$index]
      odb::dbNet_destroy [$::block findNet eco_clock_net$index]
    }
  }
  if {[lindex $option 3] ne "-"} {
    set driver [dict get $site driver]
    lassign [dict get $::before [$driver getName]] master location
    $driver swapMaster [$::db findMaster $master]
    $driver setLocation {*}$location
  }
}
# pins whose slew a site's change sets: the loads of the site's nets
proc site_pins {site} {
  set pins {}
  set nets [list [dict get $site net] [$::block findNet eco_clock_net[dict get $site index]] [dict get $site input_net]]
  foreach iterm [dict get $site far] {
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [$output getNet]
    }
  }
  foreach net $nets {
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend pins [pin_name $iterm]
      }
    }
  }
  return [lsort -unique $pins]
}
proc measure {site} {
  set origin 0.0
  if {[dict get $site reference] ne ""} {
    set origin [ss_arrival [dict get $site reference]]
  }
  set arrivals {}
  foreach name [dict get $site watch] {
    lappend arrivals [expr {[ss_arrival $name] - $origin}]
  }
  set slews [dict create]
  foreach name [site_pins $site] {
    dict set slews $name [tt_slew $name]
  }
  return [list $arrivals $slews]
}

# fill comes out for the options' legal places, and goes back at the end
# except where a new or moved cell stands
source flow/pcc_top/eco_fill.tcl
set fillers [remove_fill]

# every option on placement estimates against the start on estimates, so
# that the estimates' own error drops out of the arrival's change. a pin's
# slew is predicted as its estimate plus the start's extraction less the
# start's estimate at that pin; a new pin takes its estimate.
set report [open $eco_build/reports/eco_clock_options.txt w]
puts $report "site net kind cell fraction driver_cell worst_pin slew_est_ps slew_predicted_ps arrival_change_latest_ps arrival_change_earliest_ps arrival_change_each_ps"
set extracted [dict create]
foreach site $sites {
  dict set extracted [dict get $site index] [lindex [measure $site] 1]
}
estimate_parasitics -placement
set base [dict create]
foreach site $sites {
  dict set base [dict get $site index] [measure $site]
}
set rounds 0
foreach site $sites {
  set rounds [expr {max($rounds, [llength [dict get $site options]])}]
}
proc predicted {index slews} {
  lassign [dict get $::base $index] - base_slews
  set start_slews [dict get $::extracted $index]
  set worst 0.0
  set worst_pin ""
  set worst_estimate 0.0
  dict for {pin slew} $slews {
    set prediction $slew
    if {[dict exists $base_slews $pin] && [dict exists $start_slews $pin]} {
      set prediction [expr {$slew + [dict get $start_slews $pin] - [dict get $base_slews $pin]}]
    }
    if {$prediction > $worst} {
      set worst $prediction
      set worst_pin $pin
      set worst_estimate $slew
    }
  }
  return [list $worst_pin $worst_estimate $worst]
}
set results [dict create]
# a watched pin of a clock gate: the gates' arrivals come first in the
# choice, since the port registers behind them keep their place in the
# spread only if the gates keep theirs
proc watched_gate {name} {
  set slash [string last / $name]
  set inst [db_find Inst [string range $name 0 [expr {$slash - 1}]]]
  return [expr {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]}]
}
# each option is timed on its legal place: a straight line from a gate to
# its far load can cross the store SRAMs, and legalizing moved a repeater
# 14 um back to the gate on a trial
for {set round 0} {$round < $rounds} {incr round} {
  set placed {}
  foreach site $sites {
    set option [lindex [dict get $site options] $round]
    if {$option ne ""} {
      lappend placed {*}[apply_option $site $option]
    }
  }
  legalize $placed
  estimate_parasitics -placement
  foreach site $sites {
    set index [dict get $site index]
    set option [lindex [dict get $site options] $round]
    if {$option eq ""} continue
    lassign [measure $site] arrivals slews
    lassign [predicted $index $slews] worst_pin estimate prediction
    lassign [dict get $base $index] base_arrivals
    set changes {}
    set gate_change 0.0
    set each {}
    foreach arrival $arrivals base_arrival $base_arrivals name [dict get $site watch] {
      set change [expr {$arrival - $base_arrival}]
      lappend changes $change
      lappend each [format "%s:%+.1f" $name $change]
      if {[watched_gate $name]} {
        set gate_change [expr {max($gate_change, abs($change))}]
      }
    }
    set changes [lsort -real $changes]
    dict lappend results $index [list $option $prediction [lindex $changes end] [lindex $changes 0] $gate_change]
    puts $report [format "%d %s %s %s %.2f %s %s %.1f %.1f %+.1f %+.1f %s" $index [plain [[dict get $site net] getName]] \
      {*}$option $worst_pin $estimate $prediction [lindex $changes end] [lindex $changes 0] [join $each ,]]
  }
  foreach site $sites {
    set option [lindex [dict get $site options] $round]
    if {$option ne ""} {
      undo_option $site $option
    }
  }
}
close $report

# the chosen option of each site: among those whose predicted slew leaves
# a margin (3 ps unless ECO_CLOCK_MARGIN says otherwise) to the limit,
# first those that keep every watched clock gate's arrival within 3 ps,
# then the smallest change of arrival at any watched pin. where none does, the net keeps its driver
# and loads and is routed again under the spacing rule alone. the first
# run routed such nets at twice the width instead, and the router could not
# clear the layers' rectangles-only rule where a via's enclosure, narrower
# than the wide wire, stands out of its end: 102 of its last 110 markers,
# all on the four wide nets, and no progress over five iterations.
set margin_ps [expr {[info exists ::env(ECO_CLOCK_MARGIN)] ? $::env(ECO_CLOCK_MARGIN) : 3.0}]
set gate_tolerance_ps 3.0
set chosen [dict create]
set chosen_sites {}
foreach site $sites {
  set index [dict get $site index]
  set best [list reroute - 0 -]
  set best_change 1e9
  set best_score 1e9
  foreach result [dict get $results $index] {
    lassign $result option prediction latest earliest gate_change
    if {$prediction > $limit_ps - $margin_ps} continue
    set change [expr {max(abs($latest), abs($earliest))}]
    set score [expr {($gate_change > $gate_tolerance_ps ? 1000.0 : 0.0) + $change}]
    if {$score < $best_score} {
      set best $option
      set best_change $change
      set best_score $score
    }
  }
  if {$best_change == 1e9} {
    utl::warn FLW 146 [format "eco clock: site %d %s has no option %.1f ps under the limit on prediction; it is routed again under the spacing rule" \
      $index [plain [[dict get $site net] getName]] $margin_ps]
  } else {
    utl::info FLW 147 [format "eco clock: site %d %s takes %s %s at %.2f of the way, driver %s, arrivals within %.1f ps on estimates" \
      $index [plain [[dict get $site net] getName]] {*}$best $best_change]
  }
  dict set chosen $index $best
  dict set site kind [lindex $best 0]
  lappend chosen_sites $site
}
set sites $chosen_sites

global_route -start_incremental

set changed {}
foreach site $sites {
  if {[dict get $site kind] eq "reroute"} continue
  lappend changed {*}[apply_option $site [dict get $chosen [dict get $site index]]]
}

# the interrupt enables' gate drives its flops from a larger cell
set irq_gate_name [expr {[info exists ::env(ECO_IRQ_GATE)] ? $::env(ECO_IRQ_GATE) : "eco_irq_15288_"}]
set irq_gate [$block findInst $irq_gate_name]
if {$irq_gate eq "NULL"} {
  utl::error FLW 148 "eco clock: gate $irq_gate_name is not in the start"
}
$irq_gate swapMaster [$db findMaster ICGx2_ASAP7_75t_R]
lappend changed $irq_gate

# legal places with every other start cell locked
legalize $changed
check_placement

# the chosen places on estimates, and the start's extraction elsewhere
estimate_parasitics -placement
set handle [open $eco_build/reports/eco_clock_sites.txt w]
foreach site $sites {
  set index [dict get $site index]
  lassign [dict get $base $index] base_arrivals
  lassign [measure $site] arrivals slews
  lassign [predicted $index $slews] worst_pin estimate prediction
  puts $handle [format "site %d %s %s %s at %.2f, driver %s, worst TT slew %.1f ps at %s on estimates, %.1f predicted" $index \
    [plain [[dict get $site net] getName]] {*}[dict get $chosen $index] $estimate $worst_pin $prediction]
  foreach name [dict get $site watch] arrival $arrivals base_arrival $base_arrivals {
    puts $handle [format "  %s SS arrival %+.1f ps on estimates" $name [expr {$arrival - $base_arrival}]]
  }
}
close $handle

# the cells that the ECO adds, moves or resizes
set fresh {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend fresh $inst
    continue
  }
  lassign [dict get $before $name] master location
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
    lappend moved $inst
  }
}
set handle [open $eco_build/reports/eco_clock_cells.txt w]
foreach inst $fresh {
  puts $handle "added [plain [$inst getName]] [[$inst getMaster] getName]"
}
foreach inst $moved {
  lassign [dict get $before [$inst getName]] master location
  puts $handle "changed [plain [$inst getName]] $master [[$inst getMaster] getName] $location [$inst getLocation]"
}
foreach site $sites {
  if {[dict get $site kind] ni {repeater clone}} continue
  foreach iterm [dict get $site far] {
    puts $handle "redriven [pin_name $iterm] eco_clock_net[dict get $site index]"
  }
}
close $handle

# fill back where no new or moved cell stands
set occupied [concat $fresh $moved]
restore_fill $fillers $occupied
global_connect

# spacing rule: double the minimum spacing on M4 to M7, where signal wires
# run beside the clock, and the minimum below. with the tree's own rule,
# which doubles M1 to M3 too, the kept clock wires' pin access met the rails
# and the cells' own shapes: 97% of 10,000 spacing markers of a run lay on
# M1 to M3 and the route did not converge. the rule goes on every clock net
# beside a net that the interrupt ECO routed again, whose wires stay while
# the signal nets within the new spacing are routed again, and on every
# clock net that this ECO routes again.
create_ndr -name CLOCK_SPACING \
  -width {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set spacing_rule [$block findNonDefaultRule CLOCK_SPACING]
set spaced {}
set handle [open $::env(ECO_CLOCK_BESIDE)]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 0} continue
  set net [db_find Net [lindex $line 0]]
  if {$net eq "NULL"} {
    utl::error FLW 150 "eco clock: clock net [lindex $line 0] is not in the start"
  }
  lappend spaced $net
}
close $handle

# nets to route again: every net whose pins changed or moved, then the
# signal nets beside the spaced clock nets and beside new or moved cells
set rerouted [dict create]
proc route_again {net} {
  if {[$net isSpecial]} return
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set ::rerouted [$net getName] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $members_before $name] && [dict get $members_before $name] eq [net_members $net]} continue
  route_again $net
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      route_again [$iterm getNet]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [dict exists $rerouted [$net getName]]} {
    lappend spaced $net
  }
}
# every site's net is routed again under the rule, whatever its option
foreach site $sites {
  route_again [dict get $site net]
  lappend spaced [dict get $site net]
}
set spaced [lsort -unique $spaced]
set handle [open $eco_build/reports/eco_clock_spaced.txt w]
foreach net $spaced {
  $net setNonDefaultRule $spacing_rule
  puts $handle [plain [$net getName]]
}
close $handle
set handle [open $::env(ECO_NEIGHBOURS)]
set neighbours 0
foreach name [split [read $handle] \n] {
  if {$name eq ""} continue
  set net [db_find Net $name]
  if {$net eq "NULL"} {
    utl::error FLW 151 "eco clock: neighbour net $name is not in the start"
  }
  route_again $net
  incr neighbours
}
close $handle
set reach [ord::microns_to_dbu 0.5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [lsearch -exact $occupied $inst] >= 0} continue
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach other $occupied {
    set other_box [$other getBBox]
    if {[$box xMin] <= [$other_box xMax] + $reach && [$other_box xMin] <= [$box xMax] + $reach
        && [$box yMin] <= [$other_box yMax] + $reach && [$other_box yMin] <= [$box yMax] + $reach} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
          route_again $net
        }
      }
      break
    }
  }
}
# pins that stopped an earlier attempt's router (DRT-1231)
set handle [open $::env(ECO_ACCESS_PINS)]
foreach pin [split [read $handle] \n] {
  if {$pin eq ""} continue
  set slash [string last / $pin]
  set inst [db_find Inst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 152 "eco clock: no instance for $pin"
  }
  route_again [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  utl::info FLW 153 "eco clock: net of $pin routed again"
}
close $handle
if {[info exists ::env(ECO_REROUTE_ALL)]} {
  utl::error FLW 154 "eco clock: a third attempt would route every net again, which this ECO does not do"
}
set handle [open $eco_build/reports/eco_clock_rerouted.txt w]
puts $handle [join [lsort [lmap name [dict keys $rerouted] {plain $name}]] \n]
close $handle
set handle [open $eco_build/reports/eco_clock_redriven.txt w]
foreach site $sites {
  puts $handle [plain [[dict get $site net] getName]]
  switch [dict get $site kind] {
    clone {
      puts $handle [plain [[dict get $site input_net] getName]]
      puts $handle eco_clock_net[dict get $site index]
    }
    repeater {
      puts $handle eco_clock_net[dict get $site index]
    }
    move {
      puts $handle [plain [[dict get $site input_net] getName]]
    }
    pull {
      set output [[[lindex [dict get $site far] 0] getInst] getFirstOutput]
      puts $handle [plain [[$output getNet] getName]]
    }
  }
  # a resized driver loads its input net differently
  if {[lindex [dict get $chosen [dict get $site index]] 3] ne "-" && [dict get $site kind] ne "clone"} {
    puts $handle [plain [[dict get $site input_net] getName]]
  }
}
foreach pin {CLK GCLK} {
  puts $handle [plain [[[$irq_gate findITerm $pin] getNet] getName]]
}
close $handle
utl::info FLW 155 "eco clock: [llength $fresh] cells added, [llength $moved] moved or resized, [llength $spaced] clock nets spaced, $neighbours signal nets beside them, [dict size $rerouted] nets to route"
write_db $eco_build/eco_place.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  exit
}
global_route -end_incremental -congestion_report_file $eco_build/reports/eco_clock_congestion.rpt

file delete $eco_build/reports/eco_clock_drc.rpt
detailed_route -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1 \
  -output_drc $eco_build/reports/eco_clock_drc.rpt
check_antennas -report_file $eco_build/reports/eco_clock_antenna.rpt
write_db $eco_build/eco_route.odb
