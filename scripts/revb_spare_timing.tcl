source flow/lib/platform.tcl
source flow/lib/checks.tcl

set out $::env(SPARE_TIMING_OUT)
set counts [dict create PASS 0 FAIL 0]

proc item {name ok text} {
  global counts
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  dict incr counts $verdict
  puts [format "%-4s %-6s %s" $verdict $name $text]
}

proc ps {value} {
  return [format %.1f $value]
}

# views at SS
foreach path $::env(SPARE_TIMING_NETLISTS) {
  if {![file isfile $path]} {
    error "no netlist $path"
  }
}
suppress_msg 1212
foreach lib [platform_libs SS $out] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
foreach path $::env(SPARE_TIMING_NETLISTS) {
  read_verilog $path
}
link_design erj
read_sdc_strict $::env(SPARE_TIMING_SDC)

# every path through a lane's spare_out must end at the status snapshot and meet setup and hold
file mkdir $out
for {set lane 0} {$lane < 4} {incr lane} {
  set pin [get_pins u_lane$lane/spare_out]
  set worst [dict create]
  set strays {}
  # a later search frees the paths of the one before, so each is read at once
  foreach type {max min} {
    set paths [find_timing_paths -through $pin -path_delay $type -group_path_count 100 -endpoint_path_count 1 \
      -sort_by_slack]
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![string match {u_status_sender.snapshot*} $endpoint]} {
        lappend strays $endpoint
      }
    }
    if {[llength $paths]} {
      set path [lindex $paths 0]
      dict set worst $type [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  report_checks -through $pin -path_delay min_max -digits 1 > $out/lane$lane.rpt

  if {[dict size $worst] < 2} {
    set case [sta::pin_case_logic_value $pin]
    set reason [expr {$case in {0 1} ? ", since set_case_analysis holds it at $case" : ""}]
    item lane$lane 0 "no setup or hold path through u_lane$lane/spare_out$reason"
    continue
  }
  lassign [dict get $worst max] setup startpoint endpoint
  set hold [lindex [dict get $worst min] 0]
  set text "setup [ps $setup] ps, hold [ps $hold] ps, $startpoint to $endpoint"
  if {[llength $strays]} {
    append text ", and paths to [lindex $strays 0] outside the status snapshot"
  }
  item lane$lane [expr {$setup >= 0 && $hold >= 0 && ![llength $strays]}] $text
}

# every path through a lane's header_ahead must end at that lane's flag and meet setup and hold
for {set lane 0} {$lane < 4} {incr lane} {
  set pin [get_pins u_lane$lane/header_ahead]
  set worst [dict create]
  set strays {}
  foreach type {max min} {
    set paths [find_timing_paths -through $pin -path_delay $type -group_path_count 100 -endpoint_path_count 1 \
      -sort_by_slack]
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![string match "u_lane$lane/outside_seen*" $endpoint]} {
        lappend strays $endpoint
      }
    }
    if {[llength $paths]} {
      set path [lindex $paths 0]
      dict set worst $type [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  report_checks -through $pin -path_delay min_max -digits 1 > $out/ahead$lane.rpt

  if {[dict size $worst] < 2} {
    item ahead$lane 0 "no setup or hold path through u_lane$lane/header_ahead"
    continue
  }
  lassign [dict get $worst max] setup startpoint endpoint
  set hold [lindex [dict get $worst min] 0]
  set text "setup [ps $setup] ps, hold [ps $hold] ps, $startpoint to $endpoint"
  if {[llength $strays]} {
    append text ", and paths to [lindex $strays 0] outside the lane's flag"
  }
  item ahead$lane [expr {$setup >= 0 && $hold >= 0 && ![llength $strays]}] $text
}

puts "revb_spare_timing: [dict get $counts PASS] paths timed and met, [dict get $counts FAIL] not"
