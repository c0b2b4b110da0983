source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(NUM_THREADS)

# Extraction rewrites the wires in memory and drops the router's patches, so
# the routed ECO reads this SPEF in a session of its own that never extracts.
foreach lef [concat [platform_lefs] $extra_lefs] {
  read_lef $lef
}
read_db $build_dir/5_route.odb
log_elapsed start

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
log_elapsed extraction
