# usage: [UTIL_STAGE=place|final|latest] [UTIL_SELFTEST_BAD=1] [CHECK_TOP_BUILD=DIR] [CHECK_CLUSTER_BUILD=DIR]
#   [CHECK_DIR=DIR] openroad -no_init -no_splash -exit scripts/utilization.tcl

set stage [expr {[info exists ::env(UTIL_STAGE)] ? $::env(UTIL_STAGE) : "latest"}]
set selftest_bad [expr {[info exists ::env(UTIL_SELFTEST_BAD)] && $::env(UTIL_SELFTEST_BAD)}]
# Utilization is cells, taps and macros over the core, as the sign-off
# command reads it. At the top, where the partitions fill most of the core,
# the floorplan's band is on the cells over the core that they leave.
set bands {pcc_cluster {utilization 50.0 66.0} pcc_top {density 0.0 60.0}}
set checks [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set work $checks/util
file mkdir $work

proc database_for {folder stage} {
  set order [expr {$stage eq "latest" ? {final place} : [list $stage]}]
  foreach name $order {
    set path $folder/$name.odb
    if {[file exists $path] && [file size $path] > 0} {
      return $path
    }
  }
  return ""
}

set builds [dict create \
  pcc_cluster [expr {[info exists ::env(CHECK_CLUSTER_BUILD)] ? $::env(CHECK_CLUSTER_BUILD) : "build/flow/pcc_cluster"}] \
  pcc_top [expr {[info exists ::env(CHECK_TOP_BUILD)] ? $::env(CHECK_TOP_BUILD) : "build/flow/pcc_top"}]]

set failed 0
set results {}
foreach level {pcc_cluster pcc_top} {
  set folder [dict get $builds $level]
  set path [database_for $folder $stage]
  if {$path eq ""} {
    puts "$level: no $stage database under $folder"
    set failed 1
    continue
  }
  if {[catch {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]

    # damaged copy for the self-test, with cells unplaced
    if {$selftest_bad && $level eq "pcc_cluster"} {
      set count 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && [incr count] <= 100} {
          $inst setPlacementStatus NONE
        }
      }
      set path $work/damaged_place.odb
      odb::write_db $db $path
    }

    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy])}]
    set cell_area 0.0
    set macro_area 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$inst isPlaced]} {
        incr unplaced
      }
      set area [expr {[$master getWidth] * double([$master getHeight])}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set free [expr {$core_area - $macro_area}]
    set density [expr {$free > 0 ? 100.0 * $cell_area / $free : 0.0}]
    lassign [dict get $bands $level] judged low high
    set figure [set $judged]
    set ok [expr {$unplaced == 0 && $figure >= $low && $figure <= $high}]
    puts [format "%-12s utilization %5.1f%%, cell density outside macros %.1f%% (%s band %.0f-%.0f%%),\
      cells %.0f um2, macros %.0f um2, core %.0f um2, %d unplaced, from %s" \
      $level $utilization $density $judged $low $high [expr {$cell_area / $units}] \
      [expr {$macro_area / $units}] [expr {$core_area / $units}] $unplaced $path]
    if {!$ok} {
      set failed 1
    }
    lappend results [format "%s_utilization_pct=%.1f %s_density_pct=%.1f" $level $utilization $level $density]
    odb::dbDatabase_destroy $db
  } error]} {
    puts "$level: $path not read: $error"
    set failed 1
  }
}

if {$failed} {
  puts "UTILIZATION FAIL: [join $results { }]"
  exit 1
}
puts "UTILIZATION PASS: [join $results { }]"
