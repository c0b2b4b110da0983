source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(NUM_THREADS)

# one corner a session, or every view takes the slow clock-to-output
set corner $::env(CORNER)
read_views $corner
read_db $build_dir/3_place.odb
file mkdir $build_dir/views

# the SDC's port drivers would enter every arc of the view, the clock's most
# of all, and the top's derates apply to the view, so it carries neither
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc_strict [sdc_file]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_timing_derate

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
