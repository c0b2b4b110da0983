source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
set_thread_count $::env(NUM_THREADS)

read_corners $backend_corners
read_db $build_dir/3_place.odb
read_sdc_strict [sdc_file]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
log_elapsed start

# macro clock pins off the tree
set detached {}
foreach {master_name pin_name} $detached_clock_pins {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend detached $iterm [$net getName]
      $iterm disconnect
    }
  }
}
puts "clock: [expr {[llength $detached] / 2}] macro clock pins detached"

# the tree builder stops on a dont_touch flop (ODB-0370), so spare flops are
# released for the build and held again before repair
set held_flops {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend held_flops $inst
  }
}
puts "clock: [llength $held_flops] dont_touch flops released"

# a level's clock.tcl may add steps on either side of the tree builder
if {[llength [info procs before_clock_tree]]} {
  before_clock_tree
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -repair_clock_nets \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]
if {[llength [info procs after_clock_tree]]} {
  after_clock_tree
}
log_elapsed clock_tree_synthesis

foreach inst $held_flops {
  $inst setDoNotTouch 1
}

# each detached pin joins the nearest leaf net of its own tree that clocks
# flops, one pin a leaf, so the macro is clocked with the registers around
# it; a leaf that also feeds clock gates would delay every gated branch
proc tree_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $root_name]]
  set leaves {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    set gates 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        incr registers
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
      }
    }
    if {$registers > 0 && $gates == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set taken {}
foreach {iterm root_name} $detached {
  set leaves [tree_leaf_nets $root_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best [$block findNet $root_name]
  set best_distance inf
  foreach net $leaves {
    if {[$net getName] in $taken} {
      continue
    }
    set location [net_driver_location $net]
    if {[llength $location] != 2} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  lappend taken [$best getName]
  puts "clock: [[$iterm getInst] getName] on [$best getName]"
}
log_elapsed macro_clocks

# the chains are stitched again in the tree's leaf order, since each hop
# between two leaves needs a hold buffer; the stitcher refuses a flop that
# already drives a port, so the scan outputs are freed first
if {[info exists scan_chains]} {
  source flow/clock_root.tcl
  foreach {domain ports} $scan_chains {
    lassign $ports first_port last_port
    for {set port $first_port} {$port <= $last_port} {incr port} {
      [$block findBTerm scan_out\[$port\]] disconnect
    }
  }
  set scan_order_by_leaf 1
  # where a level's clock steps have estimated wires (the top's do), the
  # stitch's netlist edits leave the estimator with stale nets, and the
  # resizer refuses the stitch's buffer removal (EST-0104); the wires are
  # estimated again before each removal there
  rename remove_buffers resizer_remove_buffers
  proc remove_buffers {args} {
    if {[est::have_estimated_parasitics]} {
      estimate_parasitics -placement
    }
    resizer_remove_buffers {*}$args
  }
  source flow/scan_stitch.tcl
  rename remove_buffers {}
  rename resizer_remove_buffers remove_buffers

  # the stitch joins each chain's end flops straight to their ports, so each
  # scan port gets a buffer of its own again beside its pin, as placement
  # gave every other port
  set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffered 0
  set port_buffers {}
  foreach {domain ports} $scan_chains {
    lassign $ports first_port last_port
    for {set port $first_port} {$port <= $last_port} {incr port} {
      set bterm [$block findBTerm scan_in\[$port\]]
      set port_net [$bterm getNet]
      set chain_net [odb::dbNet_create $block scan_in_chain_$port]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $chain_net
      }
      set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$port]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $chain_net
      lappend port_buffers $bterm $buffer

      set bterm [$block findBTerm scan_out\[$port\]]
      set chain_net [$bterm getNet]
      set port_net [odb::dbNet_create $block scan_out_port_$port]
      $bterm disconnect
      $bterm connect $port_net
      set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$port]
      [$buffer findITerm A] connect $chain_net
      [$buffer findITerm Y] connect $port_net
      lappend port_buffers $bterm $buffer
    }
  }
  foreach {bterm buffer} $port_buffers {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  puts "clock: $buffered scan ports buffered"
  log_elapsed scan_stitch
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc_strict [sdc_file]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock: after the tree"
foreach corner $backend_corners {
  puts [slack_line $corner]
}

# slew and capacitance that placement repair left or the tree's wires added;
# scan_en is freed for the step, as in placement, so that its tree is repaired
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
log_elapsed repair_design

bound_reserved_paths
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
release_reserved_paths
log_elapsed repair_setup
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations -max_buffer_percent $hold_buffer_percent
log_elapsed repair_hold

legalize $max_displacement
optimize_mirroring
check_placement
log_elapsed detailed_placement

global_connect
write_db $build_dir/4_cts.odb
estimate_parasitics -placement
write_backend_reports cts
log_elapsed reports
