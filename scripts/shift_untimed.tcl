# Traces the clocks of the scan-flop SI pins that an OpenSTA session leaves
# without a timing check in shift mode (make shift-untimed LEVEL=...).
# A report, not a check: it counts those pins by what their flop's clock
# path reaches first going back through buffers and inverters: a clock gate
# (icg), a port (port), or more than 20 cells (deep). It also counts every
# scan flop behind a gate. Reads build/flow/LEVEL/final.odb and final.spef.
set level $::env(LEVEL)
source flow/$level/setup.tcl
read_db $build/final.odb
design_settings
set ::clock_tree_built 1
read_spef $build/final.spef
read_sdc constraints/$level.shift.sdc
set_propagated_clock [all_clocks]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set lines [split [sta::redirect_string_end] \n]
set block [ord::get_db_block]

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return icg
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return $master
    }
    set net [$input getNet]
  }
  return deep
}

set si 0
set other 0
set kinds [dict create]
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  if {![string match */SI $name]} {
    incr other
    continue
  }
  incr si
  set base [string range $name 0 end-3]
  set inst [$block findInst $base]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $base]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 120 "shift-untimed: no instance for $name"
  }
  dict incr kinds [clock_source $inst]
}
set gated 0
set free 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[clock_source $inst] eq "icg"} {
    incr gated
  } else {
    incr free
  }
}
puts "shift-untimed $level: $si SI pins and $other other endpoints without a check; SI by clock source: $kinds"
puts "shift-untimed $level: scan flops behind a clock gate $gated, others $free"
