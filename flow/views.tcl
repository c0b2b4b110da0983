source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(NUM_THREADS)

# one corner a session, or every view takes the slow clock-to-output
set corner $::env(CORNER)
set views $build_dir/views
read_views $corner
# VIEW_SOURCE names an earlier database for early views of a partition
read_db [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$build_dir/6_final.odb"}]
file mkdir $views

# the SDC's port drivers would enter every arc of the view, the clock's most
# of all, and the top's derates apply to the view, so it carries neither
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc_strict [sdc_file]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_timing_derate
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
}
