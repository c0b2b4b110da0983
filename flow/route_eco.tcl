source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
set_thread_count $::env(NUM_THREADS)

# parasitics of the routed wires, one SPEF read into each corner, before the
# SDC: its port budgets count from the register nearest the mean clock
# arrival, chosen as it is read, and chosen on unloaded wires that register
# left the intake's input hold paths 3 ps better here than at sign-off
# (clock-balance)
read_corners $backend_corners
# the routed database: the detailed route's own, or where the level takes the
# repair and reroute first (Makefile, ROUTED_ECO_LEVELS) the rerouted one
set eco_source $::env(ECO_SOURCE)
read_db $build_dir/$eco_source.odb
set block [ord::get_db_block]
set reports $build_dir/reports
log_elapsed start
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_source.spef
foreach corner $backend_corners {
  read_spef -corner $corner $build_dir/$eco_source.spef
}
set ::clock_tree_built 1
read_sdc_strict [sdc_file]
set_propagated_clock [all_clocks]
set_max_fanout $::max_fanout [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
puts "eco: routed, extracted"
foreach corner $backend_corners {
  puts [slack_line $corner]
}
log_elapsed extraction

# setup is repaired with this margin (ps), and a later swap for hold is kept
# only where the cell's worst setup slack stays above it, so that the two
# repairs do not undo each other; the intake's lane_ready paths to its queue
# gates read 10 ps apart between sessions whose timer chose the reference
# register of the port budgets on different wires (clock-balance)
set eco_setup_guard_ps 5

# setup repair by Vt swaps alone, which keep every footprint and wire. The
# buffers and sizes of the levels that the Makefile names in
# ROUTED_ECO_LEVELS come from the repair and reroute before this session
# (flow/route_repair.tcl, flow/route_eco_detail.tcl).
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set fast_flops [get_lib_cells */SDFHx1_ASAP7_75t_SL]
unset_dont_use $fast_flops
bound_reserved_paths

# cells on hold paths with less than this slack at either corner keep their
# Vt here: a setup swap of one on top_reset's paths into the control
# receiver's lane registers took hold at SS from +0.1 to -4.0 ps in
# backend-13, and the hold swaps that follow could not undo it under the
# setup guard
set eco_hold_guard_ps 10
set held_for_hold {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_guard_ps -group_path_count 20000 -endpoint_path_count 4] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_for_hold $inst
    }
  }
}
puts "eco: [llength $held_for_hold] cells on hold paths under $eco_hold_guard_ps ps keep their Vt for setup"

# the global router follows every swap, and crashes unless it is set up
# for incremental work first; its guides change, the wires do not
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -setup_margin $eco_setup_guard_ps -repair_tns $repair_tns_percent
global_route -end_incremental -allow_congestion
release_reserved_paths
set_dont_use $fast_flops
foreach inst $held_for_hold {
  $inst setDoNotTouch 0
}

# hold misses left on routed wires: each missing path's cells, from its end
# back, take the next slower Vt while their worst setup slack stays above a
# guard, until the path keeps the margin. Footprints and wires stay, so the
# stage still adds no cell (clock-balance: the intake's input paths were
# 1.4 ps short at FF, 7 endpoints, with the routed ECO swapping for setup only)
proc slower_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $vt]]
}

proc output_slack_max {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc endpoint_hold_slack {endpoint} {
  set paths [find_timing_paths -path_delay min -to $endpoint]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : inf}]
}

# the paths are read in full before the first swap, since a swap leaves the
# timer's path objects stale (reading one afterwards aborted the session)
proc repair_hold_by_vt {margin guard} {
  set block [ord::get_db_block]
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set names [linsert $names 0 [list [get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name]]]
    }
    lappend short [list [get_full_name $endpoint] [get_property $endpoint is_port] $names]
  }
  set swaps 0
  set left 0
  foreach entry $short {
    lassign $entry name is_port names
    set endpoint [expr {$is_port ? [get_ports $name] : [get_pins $name]}]
    set slack [endpoint_hold_slack $endpoint]
    foreach cell $names {
      lassign $cell inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst findITerm $pin_name] getSigType] eq "CLOCK"} {
        continue
      }
      while {$slack < $margin} {
        set master [$inst getMaster]
        set slower [slower_master $master]
        if {$slower eq "NULL"} {
          break
        }
        $inst swapMaster $slower
        if {[output_slack_max $inst] < $guard} {
          $inst swapMaster $master
          break
        }
        set slack [endpoint_hold_slack $endpoint]
        incr swaps
      }
      if {$slack >= $margin} {
        break
      }
    }
    if {$slack < $margin} {
      incr left
      puts [format "eco: hold at %s stays at %.1f ps" $name $slack]
    }
  }
  puts "eco: [llength $short] endpoints under the hold margin, $swaps swaps to a slower Vt, $left left under it"
}
repair_hold_by_vt $eco_hold_margin_ps $eco_setup_guard_ps
foreach corner $backend_corners {
  puts [slack_line $corner]
}
log_elapsed repair_hold

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: $name is new, and this stage adds no cells"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  regsub {_(L|R|SL)$} [$old getName] {} old_base
  regsub {_(L|R|SL)$} [$new getName] {} new_base
  if {$old_base ne $new_base || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco: $name changed from [$old getName] to [$new getName], which is no Vt swap"
  }
  incr swapped
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  error "eco: [expr {[dict size $masters] - [llength [$block getInsts]]}] cells were removed"
}
puts "eco: $swapped cells swapped to another Vt"
foreach corner $backend_corners {
  puts [slack_line $corner]
}
log_elapsed repair

# extraction dropped the router's patches from this database, so the swaps
# are written out and applied to the routed database in a session of its own
set channel [open $build_dir/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $masters $name] ne [$inst getMaster]} {
    puts $channel "$name [[$inst getMaster] getName]"
  }
}
close $channel
write_backend_reports route_eco
set channel [open $reports/route_eco_summary.rpt a]
puts $channel "cells swapped to another Vt: $swapped"
close $channel
log_elapsed reports
