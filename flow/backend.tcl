# the back end times every stage at the slow and the fast corner together
set backend_corners {SS FF}

proc read_corners {corners} {
  global build_dir extra_lefs extra_libs
  suppress_message STA 1212
  suppress_message ODB 227
  foreach lef [concat [platform_lefs] $extra_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [platform_libs $corner $build_dir] [dict get $extra_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# the SDC's port budgets follow the built tree, so it is read with the
# clock propagated
proc read_backend_stage {odb} {
  global backend_corners signal_layers clock_layers clock_wire_layer
  read_corners $backend_corners
  read_db $odb
  set ::clock_tree_built 1
  read_sdc_strict [sdc_file]
  set_propagated_clock [all_clocks]
  # the fanout bound of placement holds in the later repairs too; without it
  # a repeater of the intake's global route drove 71 loads at 555 ps of slew
  set_max_fanout $::max_fanout [current_design]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

proc slack_line {corner} {
  set line [format "%-3s setup wns %7.1f tns %9.1f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner]]
  append line [format "   hold wns %7.1f tns %9.1f" \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  return $line
}

# slack per corner, the head tracker's loop, electrical checks, cells and a picture
proc write_backend_reports {stage} {
  global build_dir backend_corners
  set reports $build_dir/reports
  file mkdir $reports
  set summary $reports/${stage}_summary.rpt

  set channel [open $summary w]
  foreach corner $backend_corners {
    puts $channel [slack_line $corner]
    puts [slack_line $corner]
  }
  close $channel

  report_reserved_paths $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
  report_cell_mix $summary
  report_cell_classes $summary

  foreach corner $backend_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
      -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
      -digits 1 > $reports/${stage}_hold_$corner.rpt
  }
  if {[info exists ::reserved_startpoints]} {
    report_checks -path_delay max -scenes SS -from [get_cells $::reserved_startpoints] -digits 1 \
      > $reports/${stage}_reserved.rpt
  }
  report_clock_skew -setup -digits 1 > $reports/${stage}_clock.rpt
  report_clock_latency -digits 1 >> $reports/${stage}_clock.rpt

  save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/$stage.png
}

# detailed placement within the level's displacement limit. A cell that finds
# no site within it, such as a repair buffer on a Steiner point in a crowded
# corner, is named with its position, and the step runs again once with the
# limit doubled
proc legalize {displacement} {
  utl::teeStringBegin
  set failed [catch {detailed_placement -max_displacement $displacement} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} $log] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "legalize: $name is not in the design"
    }
    lassign [$inst getLocation] x y
    puts [format "legalize: %s (%s) found no site near %.2f %.2f" $name [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set wider [lmap value $displacement {expr {2 * $value}}]
  puts "legalize: $message, placing again within $wider um"
  detailed_placement -max_displacement $wider
}

# Hold margins on top of the clock uncertainty, by how well each stage's
# estimate has matched sign-off. After the tree the estimate from placement
# read +3.4 ps at FF where the lane's global route then read -36.7 ps, so
# that stage repairs without a margin and the later ones do the rest. The
# global route's estimate read 2.4 ps (lane) and 5.9 ps (top) better than
# sign-off's extracted hold (backend-8); the routed ECO times the extracted
# wires themselves.
set cts_hold_margin_ps 0
set route_hold_margin_ps 6
set eco_hold_margin_ps 2
