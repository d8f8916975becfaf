source flow/$::env(LEVEL)/setup.tcl
source flow/common/sram.tcl
read_db $build/global_place.odb
design_settings
set failures {}

# a constraint that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::failures "COMMAND $args matches nothing"
    }
    return $found
  }]
}
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
foreach mode {shift func} {
  read_sdc $sdc_dir/$design.$mode.sdc
}

# unconstrained endpoints, in the functional mode
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]} {
  lappend failures "check_setup found unconstrained endpoints or unclocked registers"
}

# macros: placed and fixed, inside the core, on the grid, apart, with access
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid || $y % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
lappend failures {*}[sram_check_access 5.0]

# supplies: every supply pin on its net, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# cells are not on their rows before legalization, so the grid alone
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

# one line a kind of failure, with its first few cases
set kinds [dict create]
foreach failure $failures {
  dict lappend kinds [regsub -all {\S*[/\[\]_0-9]\S*} $failure {*}] $failure
}
dict for {kind cases} $kinds {
  utl::warn FLW 30 "[llength $cases] x $kind, e.g. [join [lrange $cases 0 2] {; }]"
}
if {[llength $failures]} {
  utl::error FLW 31 "[llength $failures] flow check failures"
}
utl::info FLW 32 "flow checks passed"
