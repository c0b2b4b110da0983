source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
set_thread_count $::env(NUM_THREADS)

read_backend_stage $build_dir/5_2_route_eco.odb
log_elapsed start

# landings for a metal-only revision, on the levels that the Makefile names
if {$::env(LANDINGS)} {
  source flow/landings.tcl
}

# every row filled, each gap with the fillers of its neighbours' Vt; plain
# fillers only, since decaps added after routing can break spacing to wires
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
log_elapsed fill

# the database and DEF go out before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
log_elapsed write

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $backend_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
log_elapsed extraction

write_backend_reports final
log_elapsed reports
