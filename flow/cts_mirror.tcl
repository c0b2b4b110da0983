source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
set_thread_count $::env(NUM_THREADS)

# mirroring in a session of its own: after the tree and repairs it chose
# among equal mirrorings by the order of objects in memory, which differed
# from run to run on byte-identical databases (17,843 to 17,846 cells in the
# intake); read afresh, it repeats
read_backend_stage $build_dir/4_cts_tree.odb
log_elapsed start
optimize_mirroring
check_placement
log_elapsed mirroring

global_connect
write_db $build_dir/4_cts.odb
estimate_parasitics -placement
write_backend_reports cts
log_elapsed reports
