source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
set_thread_count $::env(NUM_THREADS)

# split a gate's registers into groups of at most $size that lie within $span
# um (half perimeter) by halving along the longer side, and give each group
# beyond the first a clone of the gate at its centre
proc register_groups {iterms size span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $iterms] <= $size && $width + $height <= $span} {
    return [list $iterms]
  }
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] [[$iterm getInst] getName] $iterm]
  }
  # by coordinate, ties by name, so that the split repeats
  set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [register_groups [lrange $sorted $half end] $size $span]]
}

proc group_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the timer finds no net whose name holds an escaped bracket that it did not
# read from the netlist, so new and skipped clock nets take plain names
proc plain_name {name} {
  return [regsub -all {\\|\[|\]} $name {_}]
}

proc clone_clock_gate {gate size span master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock gate master $master_name not found"
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    return 0
  }
  $gate swapMaster $master
  set groups [register_groups $registers $size $span]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $master "[plain_name [$gate getName]]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[plain_name [$gated_net getName]]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [group_centre $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
  return [expr {$index - 1}]
}

read_corners $backend_corners
read_db $build_dir/3_place.odb
read_sdc_strict [sdc_file]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_flow_dont_use
set block [ord::get_db_block]
log_elapsed start

# Each clock gate is cloned for every group of its registers that lie together,
# and the clones are sinks of the one tree. The tree builder had put the gates on
# a macro tree of their own and built a tree below each, so the window entries'
# registers, spread over 50 x 90 um behind one gate, were clocked 236 ps after
# the ungated ones (backend-8).
if {[info exists clock_gate_group_size]} {
  set clones 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    incr clones [clone_clock_gate $inst $clock_gate_group_size $clock_gate_group_span $clock_gate_master]
  }
  puts "clock: $gates clock gates, $clones clones added"
  legalize $max_displacement

  # each gate drives its group directly, and stands in the tree as a sink
  set gated_nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {[plain_name [$net getName]] ne [$net getName]} {
        $net rename [plain_name [$net getName]]
      }
      lappend gated_nets [$net getName]
    }
  }
  set_cts_config -skip_nets [get_nets $gated_nets]
  if {[llength [cts::get_skip_nets]] != [llength $gated_nets]} {
    error "clock: [llength [cts::get_skip_nets]] of [llength $gated_nets] gated nets set aside for the tree builder"
  }
}

# macro clock pins off the tree
set detached {}
foreach {master_pattern pin_name} $detached_clock_pins {
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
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

# buffers whose output drives nothing, with the nets that they drive, until
# none is left; spares stay
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set unloaded {}
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      # the tree builder's dummy loads drive no net at all, by design
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        continue
      }
      lappend unloaded $inst
    }
    if {[llength $unloaded] == 0} {
      return $removed
    }
    foreach inst $unloaded {
      set net [[$inst findITerm Y] getNet]
      puts "clock: [$inst getName] drives [$net getName] without a load, removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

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

# A register behind a clock gate is clocked one gate's delay after the tree's
# sink, and an ungated one at the sink. The gap, about 35 ps at TT, spread the
# port registers' arrivals past their limit and made hold paths between the
# two kinds (backend-10, lane: gated median 254.7 ps, ungated 214.2 ps at TT).
# Each tree net's ungated registers get one buffer of about a gate's delay,
# placed at their centre, so that both kinds hang one cell below the tree.
proc balance_ungated_registers {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock: balance buffer master $master_name not found"
  }
  # registers with a path to an output port take a buffer of their own
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    set output_register([get_full_name $cell]) 1
  }
  if {![info exists output_register]} {
    error "clock: no register has a path to an output port"
  }
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set registers {}
    set output_registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        # the timer names instances without the database's escapes
        if {[info exists output_register([string map {\\ {}} [[$iterm getInst] getName]])]} {
          lappend output_registers $iterm
        } else {
          lappend registers $iterm
        }
      }
    }
    foreach group [list $registers $output_registers] kind {inner out} {
      if {[llength $group] > 0} {
        lappend leaves $net $group $kind
      }
    }
  }
  set index 0
  foreach {net registers kind} $leaves {
    set buffer [odb::dbInst_create $block $master clkbuf_balance_${kind}_$index]
    set balanced [odb::dbNet_create $block clkbuf_balance_net_$index]
    $balanced setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $balanced
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $balanced
    }
    lassign [group_centre $registers] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

# each balance buffer then takes the candidate master whose registers' clock
# arrives nearest the median of the gated registers' at the slow corner
proc tune_balance_buffers {candidates output_lead} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set gated {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {[string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      lappend gated [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  if {[llength $gated] == 0} {
    error "clock: no gated register to balance against"
  }
  set target [lindex [lsort -real $gated] [expr {[llength $gated] / 2}]]
  set masters [lmap name $candidates {[ord::get_db] findMaster $name}]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_balance_* [$inst getName]]} {
      continue
    }
    set probe ""
    set lead [expr {[string match clkbuf_balance_out_* [$inst getName]] ? $output_lead : 0}]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set probe [get_pins [[$iterm getInst] getName]/CLK]
        break
      }
    }
    set best ""
    set best_gap inf
    foreach master $masters {
      $inst swapMaster $master
      set gap [expr {abs([get_property $probe arrival_max_rise] - ($target - $lead))}]
      if {$gap < $best_gap} {
        set best $master
        set best_gap $gap
      }
    }
    $inst swapMaster $best
    dict incr counts [$best getName]
  }
  puts [format "clock: balance buffers tuned to the gated median of %.1f ps, %d of them %.0f ps ahead for output registers: %s" \
    $target [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_balance_out_*]] $output_lead $counts]
}

# each detached pin joins the nearest leaf net of its own tree that clocks
# flops, one pin a leaf, so the macro is clocked with the registers around it
proc tree_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $root_name]]
  set leaves {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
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
      }
    }
    if {$registers > 0} {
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
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach net [tree_leaf_nets $root_name] {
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
  if {$best eq ""} {
    error "clock: no leaf of $root_name left for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  lappend taken [$best getName]
  puts "clock: [[$iterm getInst] getName] on [$best getName]"
}
log_elapsed macro_clocks

# the RAMs stay on the tree's leaves, ahead of the balance buffers: their
# inputs' hold wants the earlier clock (431 hold buffers at the RAMs when
# they hung behind balance buffers, none on the leaves)
if {[info exists ungated_balance_buffers]} {
  puts "clock: [balance_ungated_registers [lindex $ungated_balance_buffers 0]] balance buffers for ungated registers"
  tune_balance_buffers $ungated_balance_buffers $output_register_lead
  legalize $max_displacement
}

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

      # the chain's net gives up the port's name, which a repair buffer on
      # it later left as a second driver of the port in the netlist (backend-9)
      set bterm [$block findBTerm scan_out\[$port\]]
      set chain_net [$bterm getNet]
      $chain_net rename scan_out_chain_$port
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

  # a buffer that placement put between a chain's last flop and its scan
  # output keeps its input on the chain once the port is freed, and drives a
  # net that still bears the port's name and has no load; the netlist writer
  # joined that net to the port, which then had two drivers (backend-10,
  # wire10175 at scan_out[73] of the top)
  puts "clock: [remove_unloaded_buffers] unloaded buffers removed"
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
repair_timing -hold -hold_margin $cts_hold_margin_ps -allow_setup_violations -max_buffer_percent $hold_buffer_percent
log_elapsed repair_hold

legalize $max_displacement
check_placement
log_elapsed detailed_placement

global_connect
write_db $build_dir/4_cts_tree.odb

# the stage's reports are of the tree before mirroring (flow/cts_mirror.tcl)
estimate_parasitics -placement
write_backend_reports cts
log_elapsed reports
