source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
set_thread_count $::env(NUM_THREADS)

# The main step repairs the routed block in the functional mode. The shift
# step, on levels that the Makefile names, then repairs hold and removal in
# the shift mode on the main step's database: there the reset's paths into
# its synchronizers are timed for removal, which the functional mode bounds
# by a maximum delay alone. Each step reads its mode's constraints alone,
# since the sign-off SDC helper refuses a second mode's port delays in one
# session.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "main"}]
if {$step eq "main"} {
  set source_odb $build_dir/5_route.odb
  set step_sdc [sdc_file]
  set step_reports route_eco_repair
} elseif {$step eq "shift"} {
  set source_odb $build_dir/5_2_eco_place.odb
  set step_sdc $::env(SDC_DIR)/${design}_shift.sdc
  set step_reports route_eco_repair_shift
} else {
  error "eco: unknown ECO_STEP $step"
}

read_corners $backend_corners
read_db $source_odb
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
log_elapsed start

# Nets that the repairs change are timed on estimates from placement, every
# other net on its extracted wires from flow/route_extract.tcl. The estimate
# comes first and the SPEF is read over it into each corner, since a SPEF
# alone gives the repairs no source for the nets they change.
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# A net that the main step changed has no wires, and its name may stand in
# the SPEF with its old pins, so the shift step reads the SPEF without it.
proc open_net_names {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    $net getName
  }
}
set spef $build_dir/5_route.spef
set open_names [open_net_names]
if {$step ne "main"} {
  set names_file $build_dir/5_2_route_repair_${step}_open_nets.txt
  set channel [open $names_file w]
  puts $channel [join $open_names \n]
  close $channel
  set spef $build_dir/5_2_route_repair_${step}.spef
  exec python3 flow/spef_subset.py $build_dir/5_route.spef $names_file $spef >@ stdout
}
puts "eco: $step step, [llength $open_names] nets without wires on estimates from placement"
estimate_parasitics -placement
foreach corner $backend_corners {
  read_spef -corner $corner $spef
}

# the SDC after the SPEF: its port budgets count from the register nearest
# the mean clock arrival, chosen as it is read, and chosen on unloaded wires
# that register left the intake's input hold paths 3 ps better here than at
# sign-off (clock-balance)
set ::clock_tree_built 1
read_sdc_strict $step_sdc
set_propagated_clock [all_clocks]
set_max_fanout $::max_fanout [current_design]
set_flow_dont_use
puts "eco: $step step, routed, extracted"
foreach corner $backend_corners {
  puts [slack_line $corner]
}
log_elapsed parasitics

# each net's pins with their cells' places and footprints, where a Vt twin
# counts as the same footprint
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net
  }
}

set pins_before [dict create]
set routed_before 0
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    incr routed_before
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# On a routed block repair_timing times the nets it changes on the global
# router's routes, which for nets with detailed wires reach only some of
# their pins (RSZ-0074, found route to 1 pins, expected 2). The repairs are
# told that the block is unrouted, so they keep the estimates from placement.
rename design_is_routed routed_design_check
proc design_is_routed {args} {
  return 0
}

# setup margin (ps), and the guard that hold repair leaves to setup; the
# intake's lane_ready paths to its queue gates read 10 ps apart between
# sessions whose timer chose the reference register of the port budgets on
# different wires (clock-balance)
set eco_setup_guard_ps 5

# Slew is repaired on the extracted wires themselves, so without a margin.
# Each buffer added sends two nets back to the detailed router: at 10% the
# top's repair changed 1,439 nets, without the margin 789 (routed-eco-full).
set repair_slew_margin 0

# scan_en is freed for slew repair, as at the global route
proc repair_slew {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

if {$step eq "main"} {
  # setup by Vt swaps first, which keep every footprint and wire
  bound_reserved_paths
  repair_timing -setup -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -setup_margin $eco_setup_guard_ps -repair_tns $repair_tns_percent
  log_elapsed vt_swaps
  repair_slew $repair_slew_margin
  log_elapsed repair_design
  repair_timing -setup -setup_margin $eco_setup_guard_ps -repair_tns $repair_tns_percent -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap
  release_reserved_paths
  log_elapsed repair_setup
  repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_guard_ps \
    -max_buffer_percent $hold_buffer_percent
  log_elapsed repair_hold
  repair_slew $repair_slew_margin
} else {
  # the shift mode holds scan_en at 1 and sets its own budgets; its hold
  # buffers go on shift paths and on the reset's paths to its synchronizers
  repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_guard_ps \
    -max_buffer_percent $hold_buffer_percent
  log_elapsed repair_hold
}
rename design_is_routed {}
rename routed_design_check design_is_routed
log_elapsed repair_design

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} {
    continue
  }
  if {[[dict get $masters_before $name] getWidth] == [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
log_elapsed legalize

# wires of every net whose pins changed or moved go
set changed 0
foreach net [signal_nets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Each net to route gets one guide over its pins, two gcells wider, on every
# signal layer and on M1, so the detailed router lays it straight. The
# incremental global router gave such nets guides around the kept wires
# instead: on the lane detours of 150 um beside the west RAM column for a
# 37 um net (routed-eco-windows), and on the top, whose kept wires overflow
# most of its gcells, 10.6 minutes in its maze rounds for 789 nets, 32 of
# them left without guides.
set tech [ord::get_db_tech]
regexp {^M(\d+)-M(\d+)$} $signal_layers -> bottom top
set guide_layers [list [$tech findLayer M1] [$tech findLayer M2]]
for {set level $bottom} {$level <= $top} {incr level} {
  set via_level [expr {$level < $top ? $level + 1 : $level - 1}]
  lappend guide_layers [$tech findLayer M$level] [$tech findLayer M$via_level]
}
set gcell_xs [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $gcell_xs 1] - [lindex $gcell_xs 0]}]
set die [$block getDieArea]
proc pin_box_guides {net} {
  global guide_layers gcell die
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  set box [odb::new_Rect \
    [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - 2 * $gcell)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - 2 * $gcell)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + 2 * $gcell)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + 2 * $gcell)}]]
  foreach {layer via_layer} $guide_layers {
    set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
    $guide setIsConnectedToTerm [expr {[$layer getName] eq "M1"}]
  }
}
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    $net clearGuides
    pin_box_guides $net
  }
}
log_elapsed guides

set unrouted 0
set unguided 0
foreach net [signal_nets] {
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  error "eco: $unguided nets to route have no guides"
}
set added [expr {[llength [$block getInsts]] - [dict size $masters_before]}]
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] eq [$inst getMaster]} {
    continue
  }
  regsub {_(L|R|SL)$} [[dict get $masters_before $name] getName] {} old_footprint
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} new_footprint
  if {$old_footprint eq $new_footprint} {
    incr swapped
  } else {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized, $swapped swapped to another Vt"
puts "eco: $changed nets changed, $unrouted nets to route again, of $routed_before routed"
puts "eco: after repair, changed nets on estimates from placement"
foreach corner $backend_corners {
  puts [slack_line $corner]
}

write_db $build_dir/5_2_eco_place.odb
write_backend_reports $step_reports
set channel [open $reports/${step_reports}_summary.rpt a]
puts $channel "cells added: $added"
puts $channel "cells resized: $resized"
puts $channel "cells swapped to another Vt: $swapped"
puts $channel "nets changed: $changed"
puts $channel "nets to route again: $unrouted"
close $channel
log_elapsed write
