# all three corners unless CORNERS names others; slow sets the figures
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) {slow fast typical}
}
source flow/pcc_top/setup.tcl
if {"slow" ni $corners} {
  utl::error FLW 99 "port skew: the slow corner is not among the corners ($corners)"
}

# inputs: final.spef unless SKEW_SPEF names another, or is empty for estimates
set database [expr {[info exists ::env(SKEW_DB)] ? $::env(SKEW_DB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : "$build/final.spef"}]
set output [expr {[info exists ::env(SKEW_OUT)] ? $::env(SKEW_OUT) : "$build/reports/port_skew.txt"}]
foreach path [list $database $spef] {
  if {$path ne "" && (![file exists $path] || [file size $path] == 0)} {
    utl::error FLW 99 "port skew: $path is missing or empty"
  }
}

# the SDC takes its port budgets from the built tree, as in the ECO rounds
read_db $database
design_settings
set ::clock_tree_built 1
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_sdc constraints/pcc_top.func.sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted, $spef"
} else {
  read_sdc constraints/pcc_top.func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
utl::info FLW 98 "port skew: $database, parasitics $parasitics"

# get_property gives the latest arrival of all corners, so each corner's
# own arrival is read from its report. an inverting clock cell passes the
# rising clock edge as a fall.
proc clock_arrival {pin corner {fall 0}} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  if {$fall && [regexp {\(clk \^\) r ---:--- f ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  utl::error FLW 100 "port skew: no arrival of the rising clk edge at [get_full_name $pin] in $corner: $text"
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins -of_objects [get_cells [$inst getName]] -filter "name==[[$iterm getMTerm] getName]"]
    }
  }
  utl::error FLW 100 "port skew: [$inst getName] has no output"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc distance {first second} {
  lassign [location $first] x0 y0
  lassign [location $second] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc short_master {inst} {
  return [string map {_ASAP7_75t_R "" _ASAP7_75t_L ""} [[$inst getMaster] getName]]
}

# clock cells from the clk port down to a register; a gate is followed
# through its clock input
proc clock_chain {inst} {
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $chain] < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set chain [linsert $chain 0 $cell]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {[llength $chain] == 0} {
    utl::error FLW 100 "port skew: [plain_name $inst] is clocked straight from a port, no clock tree"
  }
  return $chain
}

proc first_gate {chain} {
  foreach cell [lreverse $chain] {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [plain_name $cell]
    }
  }
  return ""
}

# port registers of clk
set block [ord::get_db_block]
set registers {}
set port_names [dict create]
foreach inst [port_registers $block *] {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} continue
  lappend registers [list $inst $pin]
  dict set port_names [$inst getName] 1
}
if {[llength $registers] == 0} {
  utl::error FLW 100 "port skew: no port registers of clk in $database"
}

# late arrivals at every corner, early ones too
set figures [dict create]
foreach corner $corners {
  set early_arrivals {}
  set late_arrivals {}
  foreach entry $registers {
    lassign [clock_arrival [lindex $entry 1] $corner] early late
    lappend early_arrivals $early
    lappend late_arrivals $late
  }
  dict set figures $corner late $late_arrivals
  dict set figures $corner early $early_arrivals
}

proc spread {arrivals} {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set latest [lindex [lsort -real -decreasing -indices $arrivals] 0]
  set earliest [lindex [lsort -real -increasing -indices $arrivals] 0]
  return [list $mean $latest [expr {[lindex $arrivals $latest] - $mean}] \
    $earliest [expr {$mean - [lindex $arrivals $earliest]}]]
}

# leaf and clock path of each register at slow
set arrivals [dict get $figures slow late]
lassign [spread $arrivals] mean latest_index late_spread earliest_index early_spread
set rows {}
set chains [dict create]
set leaves [dict create]
set leaf_nets [dict create]
foreach entry $registers arrival $arrivals {
  set inst [lindex $entry 0]
  set offset [expr {$arrival - $mean}]
  set chain [clock_chain $inst]
  set leaf [lindex $chain end]
  set wire [distance $leaf $inst]
  dict set chains [$leaf getName] $chain
  dict set leaf_nets [$leaf getName] [[$inst findITerm CLK] getNet]
  dict lappend leaves [$leaf getName] [list $offset $wire]
  lappend rows [list [plain_name $inst] $arrival $offset $leaf [first_gate $chain] [llength $chain] $wire]
}
set latest_rows [lrange [lsort -real -decreasing -index 2 $rows] 0 14]
set earliest_rows [lrange [lsort -real -increasing -index 2 $rows] 0 14]

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle "port registers of clk at pcc_top"
puts $handle "database $database"
puts $handle "parasitics $parasitics"
puts $handle "rising clock arrival at CLK, late unless marked early, with the SDC's derates"
puts $handle "offsets from the mean in ps, x and y of the cell origin in um, wire as leaf to register in um"
puts $handle "cells counts the clock cells from the clk port to the register, gate is the gate nearest the register\n"
puts $handle [format "%-12s %9s %9s %9s %9s" corner registers mean latest earliest]
foreach corner $corners {
  foreach kind {late early} {
    if {$kind eq "early" && $corner ne "slow"} continue
    lassign [spread [dict get $figures $corner $kind]] corner_mean - corner_late - corner_early
    set label [expr {$kind eq "late" ? $corner : "$corner early"}]
    puts $handle [format "%-12s %9d %9.1f %+9.1f %+9.1f" \
      $label [llength $registers] $corner_mean $corner_late -$corner_early]
  }
}

# latest and earliest registers
set header [format "%-44s %8s %8s  %-28s %-8s %7s %7s %5s %5s  %s" \
  register arrival offset leaf master x y wire cells gate]
foreach title {"15 latest at slow" "15 earliest at slow"} list [list $latest_rows $earliest_rows] {
  puts $handle "\n$title\n$header"
  foreach row $list {
    lassign $row name arrival offset leaf gate cells wire
    lassign [location $leaf] x y
    puts $handle [format "%-44s %8.1f %+8.1f  %-28s %-8s %7.2f %7.2f %5.1f %5d  %s" \
      $name $arrival $offset [plain_name $leaf] [short_master $leaf] $x $y $wire $cells $gate]
  }
}

# every leaf of port registers, latest first
set table {}
dict for {name members} $leaves {
  set leaf [$block findInst $name]
  set offsets {}
  set wires {}
  foreach member $members {
    lassign $member offset wire
    lappend offsets $offset
    lappend wires $wire
  }
  set others 0
  foreach iterm [[dict get $leaf_nets $name] getITerms] {
    if {![$iterm isOutputSignal] && ![dict exists $port_names [[$iterm getInst] getName]]} {
      incr others
    }
  }
  set chain [dict get $chains $name]
  lappend table [list $leaf [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [llength $members] $others [tcl::mathfunc::max {*}$wires] [llength $chain] [first_gate $chain]]
}
puts $handle "\nleaves of port registers at slow, wire to the farthest port register"
puts $handle [format "%-28s %-8s %7s %7s %5s %8s %8s %6s %5s %5s  %s" \
  leaf master x y ports min max others wire cells gate]
foreach row [lsort -real -decreasing -index 2 $table] {
  lassign $row leaf low high count others wire cells gate
  lassign [location $leaf] x y
  puts $handle [format "%-28s %-8s %7.2f %7.2f %5d %+8.1f %+8.1f %6d %5.1f %5d  %s" \
    [plain_name $leaf] [short_master $leaf] $x $y $count $low $high $others $wire $cells $gate]
}

# clock paths of the leaves in the two lists
set listed {}
foreach row [concat $latest_rows $earliest_rows] {
  set name [[lindex $row 3] getName]
  if {$name ni $listed} {
    lappend listed $name
  }
}
puts $handle "\nclock paths from the clk port at slow: cell, master, x, y, late arrival at its output"
foreach name $listed {
  puts $handle "\n[string map {\\ ""} $name]"
  foreach cell [dict get $chains $name] {
    lassign [location $cell] x y
    set arrival [lindex [clock_arrival [output_pin $cell] slow 1] 1]
    puts $handle [format "  %-28s %-8s %7.2f %7.2f %8.1f" [plain_name $cell] [short_master $cell] $x $y $arrival]
  }
}
close $handle

utl::info FLW 97 [format "port skew: %d registers, mean %.1f ps, latest +%.1f ps (%s), earliest -%.1f ps (%s)" \
  [llength $registers] $mean $late_spread [lindex $rows $latest_index 0] $early_spread [lindex $rows $earliest_index 0]]
