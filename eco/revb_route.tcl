source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set out_dir [expr {[info exists ::env(REVB_OUT)] ? $::env(REVB_OUT) : "build/erj_lane_revb"}]
set reports $out_dir/reports
file mkdir $reports

# A scratch session read from the edited DEF, since the router is known to crash on nets made
# special in a session read from the database. Its cells on routed nets stand on masters whose
# pins are cut down to the landings that the wires must keep (eco/revb_access.py).
suppress_message ODB 227
foreach lef [concat [platform_lefs] $extra_lefs [list $out_dir/revb_scratch.lef]] {
  read_lef $lef
}
read_def $out_dir/revb_scratch.def
set block [ord::get_db_block]
log_elapsed start

set channel [open $out_dir/revb_routed.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    error "revb route: no net $name in $out_dir/revb_scratch.def"
  }
}

# Every other net is held: it becomes special and its wires, vias and patches become
# special shapes, which both routers take as fixed.
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

# The landings of revision A on spare outputs near the changed cells stay regular nets with
# FIXED wiring, which the router holds with every rule: held as special shapes, their M2 took
# corner spacings from the rerouted tie nets beside them.
proc landing_vias {net} {
  set vias {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lappend vias [list [$shape getTechVia] {*}[$shape getViaXY]]
      } else {
        lappend vias [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $vias
}
proc fix_landing {net} {
  set shapes [landing_vias $net]
  if {[llength $shapes] != 2 || [llength [lindex $shapes 0]] != 3 || [[lindex $shapes 1 0] getName] ne "M2"} {
    error "revb route: [$net getName] is no landing of a VIA12 and an M2 wire"
  }
  lassign [lindex $shapes 0] via x y
  lassign [lindex $shapes 1] layer x1 y1 x2 y2
  set half [expr {($y2 - $y1) / 2}]
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$via getBottomLayer] FIXED
  $encoder addPoint $x $y
  $encoder addTechVia $via
  $encoder newPath $layer FIXED
  $encoder addPoint [expr {$x1 + $half}] $y
  $encoder addPoint [expr {$x2 - $half}] $y
  $encoder end
}

set area {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [expr {5 * [$block getDefUnits]}]
set area_x1 [expr {[tcl::mathfunc::min {*}[lmap box $area {lindex $box 0}]] - $margin}]
set area_y1 [expr {[tcl::mathfunc::min {*}[lmap box $area {lindex $box 1}]] - $margin}]
set area_x2 [expr {[tcl::mathfunc::max {*}[lmap box $area {lindex $box 2}]] + $margin}]
set area_y2 [expr {[tcl::mathfunc::max {*}[lmap box $area {lindex $box 3}]] + $margin}]

set held 0
set shapes 0
set fixed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getName] in $changed} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0 && [$net getWire] ne "NULL"} {
    set box [[lindex $iterms 0] getBBox]
    if {[$box xMax] > $area_x1 && [$box xMin] < $area_x2 && [$box yMax] > $area_y1 && [$box yMin] < $area_y2} {
      fix_landing $net
      incr fixed
      continue
    }
  }
  incr shapes [hold_net $net]
  incr held
}

# the patches, which the wires' path shapes leave out
set tech [ord::get_db_tech]
set channel [open $out_dir/revb_patches.txt]
set patches 0
while {[gets $channel line] >= 0} {
  lassign [split $line] name layer x1 y1 x2 y2
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    error "revb route: patch of $name, which is not a held net"
  }
  set swire [lindex [$net getSWires] 0]
  if {$swire eq ""} {
    set swire [odb::dbSWire_create $net ROUTED]
  }
  odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  incr patches
}
close $channel
puts "revb route: $held nets held with $shapes shapes and $patches patches, $fixed landings fixed,\
  [llength $changed] to route"
log_elapsed hold

# The detailed router holds special shapes to spacing alone, not to corner spacing or minimum
# area, so sign-off found corner spacings of new wires to held ones on backend-12's lane. Where
# the check of an earlier pass (eco/revb_check.tcl) found a violation of a routed net, an
# obstruction on its layer keeps the new wires away.
set blockages 0
if {[file exists $out_dir/revb_blockages.txt]} {
  set channel [open $out_dir/revb_blockages.txt]
  while {[gets $channel line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    incr blockages
  }
  close $channel
}
puts "revb route: $blockages obstructions from earlier passes"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -verbose
log_elapsed global_route

set route_options {}
if {[info exists ::env(REVB_ROUTE_ITERATIONS)]} {
  lappend route_options -droute_end_iter $::env(REVB_ROUTE_ITERATIONS)
}
file delete -force $reports/revb_route_drc.rpt
detailed_route -output_drc $reports/revb_route_drc.rpt -verbose 1 {*}$route_options
log_elapsed detailed_route

set violations 0
if {[file exists $reports/revb_route_drc.rpt]} {
  set channel [open $reports/revb_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "revb route: $violations violations left by the router"
write_def $out_dir/revb_route.def
log_elapsed write
