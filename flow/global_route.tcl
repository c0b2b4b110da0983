source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
set_thread_count $::env(NUM_THREADS)

read_backend_stage $build_dir/4_cts.odb
set_flow_dont_use
set reports $build_dir/reports
file mkdir $reports
log_elapsed start

# global route; overflow left after the set iterations is reported and
# handed to the detailed router rather than stopping the run
file delete -force $reports/route_congestion.rpt

# the tree's nets keep no double-spacing rule: with congestion left, the
# router drops the rule a net at a time and starts its iterations again,
# which held the lane's global route for an hour
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "route: non-default rule taken off $ruled clock nets"

# with M1 free of signal wires, every pin is reached from M2, and the
# detailed router's violations lay mostly there
set_global_routing_layer_adjustment $signal_layers 0.15
set_global_routing_layer_adjustment M2 0.35
if {[file exists flow/$::env(LEVEL)/route_layers.tcl]} {
  source flow/$::env(LEVEL)/route_layers.tcl
}
global_route -congestion_iterations 8 -congestion_report_file $reports/route_congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
puts "route: at global route"
foreach corner $backend_corners {
  puts [slack_line $corner]
}
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/route_global_setup_SS.rpt
log_elapsed global_route

# what the routed wires broke; only the legalisation runs with the guides
# open, since every repair in incremental mode reroutes its nets at once.
# With overflow left, each such reroute redoes the congested regions and the
# repair stalls for hours, so repair then works on placement wires.
set congested 0
if {[file exists $reports/route_congestion.rpt]} {
  set channel [open $reports/route_congestion.rpt]
  set congested [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "route: $congested congested global routing cells"
# the routed wires of backend-3 gave up to 555 ps of slew where the global
# route's estimate kept under the 320 ps limit, so repair keeps a margin
set route_slew_margin 20
# a level may repair setup with a margin here, where routed wires read worse
# than the global route's estimate
if {![info exists route_setup_margin]} {
  set route_setup_margin $setup_margin
}

# scan_en is freed for slew repair, as after the tree: under case analysis its
# nets were left alone here, and the intake's cloned clock gates' enable pins
# reached 467 ps on routed wires in shift mode (backend-9)
proc repair_slew {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}
if {$congested == 0} {
  repair_slew $route_slew_margin
  global_route -start_incremental
  legalize $max_displacement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  bound_reserved_paths
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_percent
  release_reserved_paths
  repair_timing -hold -hold_margin $route_hold_margin_ps -allow_setup_violations -max_buffer_percent $hold_buffer_percent
  # the repairs above load nets with new cells, so slew and capacitance are
  # repaired once more before the last legalization, with the margins
  repair_slew $route_slew_margin
  global_route -start_incremental
  legalize $max_displacement
  check_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt -allow_congestion
  estimate_parasitics -global_routing
  puts "route: after repair at global route"
  foreach corner $backend_corners {
    puts [slack_line $corner]
  }
} else {
  # with congestion left, each buffer that repair adds reroutes the congested
  # regions before the next is timed (seconds a buffer in the lane), so
  # repair estimates wires from placement and the whole design is routed
  # again after; the incremental router loses track of the new nets then.
  # The top, with thousands of congested cells, had made no repair here and
  # missed hold by 84.9 ps and slew at 863 pins (backend-9).
  estimate_parasitics -placement
  repair_slew $route_slew_margin
  legalize $max_displacement
  estimate_parasitics -placement
  bound_reserved_paths
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_percent
  release_reserved_paths
  repair_timing -hold -hold_margin $route_hold_margin_ps -allow_setup_violations -max_buffer_percent $hold_buffer_percent
  estimate_parasitics -placement
  repair_slew $route_slew_margin
  legalize $max_displacement
  check_placement
  global_route -congestion_iterations 8 -congestion_report_file $reports/route_congestion_repair.rpt \
    -allow_congestion -verbose
  estimate_parasitics -global_routing
  puts "route: after repair on placement wires and a second global route"
  foreach corner $backend_corners {
    puts [slack_line $corner]
  }
}
log_elapsed repair_global_route

# the kit's LEF states no antenna rules, so this finds nothing unless it changes
check_antennas -report_file $reports/route_antenna.rpt
log_elapsed antennas

write_db $build_dir/5_1_global_route.odb
write_backend_reports global_route
log_elapsed reports
