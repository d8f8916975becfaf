yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set libs $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

set cell_libs [glob $libs/asap7sc7p5t_*_RVT_SS_*.lib $libs/asap7sc7p5t_*_LVT_SS_*.lib]
set macro_libs [glob $libs/fakeram*.lib]
set flop_lib $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, SDF and ICG are placed by the scan step and clockgate
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}]
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# slang carries a black box's local parameters onto its instances, which
# the partition's Liberty and LEF views do not have
foreach module $blackboxes {
  set dumped [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dumped] {
    setparam -unset $name t:$module
  }
}
setattr -unset init
hierarchy -check -top $design

synth -top $design -flatten -noabc -extra-map $platform/../common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# keep register names for equivalence
splitnets
yosys rename -wire
opt_clean -purge

clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
techmap -map $platform/yoSys/cells_latch_R.v
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set abc_lib_args {}
foreach lib $cell_libs {
  lappend abc_lib_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) {*}$abc_lib_args {*}$dont_use_args -constr $constraints \
  -script $::env(FLOW_HOME)/scripts/abc_speed.script

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$abc_lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
