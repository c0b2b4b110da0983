yosys -import

set level $::env(LEVEL)
source flow/lib/platform.tcl
source flow/$level/setup.tcl
file mkdir $build_dir/reports

set libs [platform_libs SS $build_dir]
foreach lib [concat $libs $synth_macro_libs] {
  read_liberty -lib -overwrite $lib
}

set slang_args [list --top $design --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# a black box keeps the partition's parameters, which the netlist reader of
# the place and route tool refuses; the partition is built with its defaults
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [lmap {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {set name}]] {
    setparam -unset $name t:$module
  }
}

# generic synthesis
synth -top $design -flatten -noabc -extra-map $platform_dir/../common/lcu_kogge_stone.v
renames -wire
opt -purge
techmap -map $platform_dir/yoSys/cells_latch_L.v

# flops from the first Vt
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lsearch -inline $libs *SEQ_LVT_SS*] {*}$dont_use_args
opt
setundef -zero

# mapping for delay over every Vt
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -D $clock_period_ps -constr $constraints

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

foreach lib $synth_macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -nohex -nodec -noattr $build_dir/1_synth.v
