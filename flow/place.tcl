source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(NUM_THREADS)

read_stage $build_dir/2_floorplan.odb
set_flow_dont_use
log_elapsed start

# netlist buffers go, and repair buffers again by placement
remove_buffers
buffer_ports

# A level may name ports whose budgets leave the level too little for a wire
# between the pin and its register (pinned_ports). Those registers stand
# fixed beside their pins through global placement, so that the placer draws
# their logic to them, and are legalized with the rest afterwards.
set pinned_registers {}
if {[info exists pinned_ports]} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  lassign [site_size] site_width row_height
  set inset [expr {round($pinned_register_inset_rows * $row_height * $dbu)}]
  foreach port [get_ports $pinned_ports] {
    if {[get_property $port direction] eq "input"} {
      set registers [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set registers [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    if {[llength $registers] != 1} {
      error "placement: [get_full_name $port] has [llength $registers] registers, not one"
    }
    set inst [sta::sta_to_db_inst [lindex $registers 0]]
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # inside the core, the pinned rows in from the pin's edge
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend pinned_registers $inst
  }
  puts "placement: [llength $pinned_registers] registers fixed beside their pins"
}
global_placement -density $place_density -pad_left 1 -pad_right 1
foreach inst $pinned_registers {
  $inst setPlacementStatus PLACED
}
log_elapsed global_placement

source flow/spares.tcl
source flow/scan_stitch.tcl
log_elapsed spares_and_scan

# a fanout limit makes the repair build trees, where slew alone strings
# buffers in series along wide nets such as scan_en
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]

# the functional SDC holds scan_en at 0, and the repair leaves a constant net
# unbuffered, so it is freed for this step to give shift mode a tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
log_elapsed repair_design

# repair buffers stand on the wires' Steiner points, over macros too; those
# are unplaced and the placer puts them back beside the macros
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[$inst isBlock] ? [$inst getBBox] : [continue]}}]
set stranded 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $macros {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $inst setPlacementStatus NONE
      incr stranded
      break
    }
  }
}
puts "placement: $stranded cells moved off macros"
if {$stranded > 0} {
  global_placement -incremental -density $place_density -pad_left 1 -pad_right 1
}
log_elapsed incremental_placement

# the level's own placement steps, where it has them
if {[file exists flow/$::env(LEVEL)/place_hook.tcl]} {
  source flow/$::env(LEVEL)/place_hook.tcl
  log_elapsed place_hook
}

estimate_parasitics -placement
bound_reserved_paths
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
release_reserved_paths
log_elapsed repair_timing

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement
log_elapsed detailed_placement

global_connect
check_design $unchecked_endpoints

write_db $build_dir/3_place.odb
write_stage_reports place
log_elapsed reports
