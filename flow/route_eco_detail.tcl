source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
set_thread_count $::env(NUM_THREADS)

read_corners $backend_corners
read_db $build_dir/5_2_eco_place.odb
set block [ord::get_db_block]
set reports $build_dir/reports
log_elapsed start

proc open_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set net
  }
}

proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# The router keeps every net that still has wires and routes the others
# first, in passes that rip up nothing else; later passes mend violations
# wherever they lie, the main route's own included.
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "eco: [llength [open_nets]] nets to route"

# On the top, whose kept wires leave little room, the changed nets met 44,014
# violations in the first pass and 2,097 were left after nine, so every
# signal wire goes and the whole block is routed again from a new global
# route, with the adjustments of the global route stage (top-routed-eco).
# The clock nets keep their wires, since the repair's hold fixes assume their
# extracted delays: routed again, they moved two east stream scan paths from
# +6.6 to -9.6 ps of hold at SS (backend-15).
if {$::env(ECO_REROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    $net clearGuides
  }
  puts "eco: wires of $destroyed routed nets taken off, the clock's kept, global route again"
  set_global_routing_layer_adjustment $signal_layers 0.15
  set_global_routing_layer_adjustment M2 0.35
  global_route -congestion_iterations 8 -congestion_report_file $reports/route_eco_congestion.rpt \
    -allow_congestion -verbose
  log_elapsed global_route
}

# A kept net whose pin the router finds no access point for stops it
# (DRT-1231), on nets that no repair touched. Such a net loses its wires
# too and the route starts again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/route_eco_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline -line {DRT-1231\]\s+Pin (\S+) does not have access point} $log]
  if {$attempt == 3 || [llength $pins] == 0} {
    error "eco: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "eco: $pin has no access point, wires of [$net getName] taken off"
    odb::dbWire_destroy [$net getWire]
  }
}
log_elapsed detailed_route

set violations [count_violations $reports/route_eco_drc.rpt]
set open [llength [open_nets]]
puts "eco: $violations violations after detailed route, $open nets without wires"
if {$open} {
  error "eco: $open nets left without wires"
}

global_connect
write_db $build_dir/5_2_rerouted.odb
set channel [open $reports/route_eco_reroute_summary.rpt w]
puts $channel "detailed route violations: $violations"
close $channel
log_elapsed write
