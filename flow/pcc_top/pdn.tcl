source flow/pcc_top/setup.tcl
read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# bumps stand on a 50 um checkerboard centred on the die. M8 and M9 straps
# alternate VSS and VDD every 3.125 um, a period that divides the bump pitch,
# so every 16 um pad covers two to three straps of its own net each way.
set bump_pitch 50.0
set strap_pitch [expr {$bump_pitch / 8}]
set strap_width 1.6
set pair_offset [expr {$strap_pitch / 4}]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set centre_x [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set centre_y [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
# pdngen puts VSS first and measures the offset to that strap's centre
set m9_offset [expr {fmod($centre_x - $pair_offset - $core_x0, $strap_pitch)}]
set m8_offset [expr {fmod($centre_y - $pair_offset - $core_y0, $strap_pitch)}]
set pair_spacing [expr {2 * $pair_offset - $strap_width}]

# rails, M5 and M6 in the spine, M7 over everything, M8 and M9 from the bumps
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart where the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
# M8-M9 arrays at the default pitch break the wire rules in the GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: dense M7 from M8 down to their M6 supply pins
define_pdn_grid -name partition -macro -cells pcc_cluster -voltage_domains Core
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid partition -layers {M7 M8}

# parameter store SRAMs: M5 straps over their M4 supply pins
define_pdn_grid -name sram -macro -cells fakeram7_2048x39 -voltage_domains Core -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $build/pdn.odb
source flow/pcc_top/bumps.tcl
