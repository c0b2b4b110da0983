# load a level's views into an OpenROAD session at one corner
proc read_views {corner} {
  global build_dir extra_lefs extra_libs
  suppress_message STA 1212
  suppress_message ODB 227
  foreach lef [concat [platform_lefs] $extra_lefs] {
    read_lef $lef
  }
  foreach lib [concat [platform_libs $corner $build_dir] [dict get $extra_libs $corner]] {
    read_liberty $lib
  }
}

proc read_stage {odb} {
  global corner signal_layers clock_layers
  read_views $corner
  read_db $odb
  read_sdc_strict [sdc_file]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc sdc_file {} {
  global design
  return $::env(SDC_DIR)/$design.sdc
}

proc log_elapsed {label} {
  global step_start
  set now [clock seconds]
  if {[info exists step_start]} {
    puts [format "elapsed %-24s %5d s" $label [expr {$now - $step_start}]]
  }
  set step_start $now
}

# width and height of the standard cell site
proc site_size {} {
  set dbu [[ord::get_db_block] getDefUnits]
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
      return [list [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]
    }
  }
  error "no asap7sc7p5t site"
}

# area of every instance, counting each flop as the scan flop it becomes
proc area_with_scan {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Paths that keep slack beyond the period, such as the lane's head-advance loop, get a tighter
# bound while the repair runs; the sign-off SDC never carries it.
proc bound_reserved_paths {} {
  global reserved_startpoints reserved_delay_ps
  if {![info exists reserved_startpoints]} {
    return
  }
  set startpoints [get_cells $reserved_startpoints]
  if {[llength $startpoints] != [llength $reserved_startpoints]} {
    error "reserved paths: [llength $startpoints] startpoints found for [llength $reserved_startpoints] patterns"
  }
  set_max_delay $reserved_delay_ps -from $startpoints
}

proc release_reserved_paths {} {
  global reserved_startpoints
  if {[info exists reserved_startpoints]} {
    unset_path_exceptions -from [get_cells $reserved_startpoints]
  }
}
