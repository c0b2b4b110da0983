source flow/lib/platform.tcl
source flow/lib/checks.tcl

set corner $::env(FLAT_STA_CORNER)
set out $::env(FLAT_STA_OUT)
set netlists $::env(FLAT_STA_NETLISTS)
set clocks $::env(FLAT_STA_CLOCKS)
set min_annotated_pct $::env(FLAT_STA_MIN_ANNOTATED)
set instances {u_intake erj_intake u_lane0 erj_lane u_lane1 erj_lane u_lane2 erj_lane u_lane3 erj_lane}
set counts [dict create PASS 0 OPEN 0 FAIL 0]
set missed {}

set open_items {}
if {$::env(FLAT_STA_PENDING) ne ""} {
  set listing [open $::env(FLAT_STA_PENDING)]
  foreach line [split [read $listing] "\n"] {
    set key [lindex [regexp -inline -all {\S+} $line] 0]
    if {[string match "flat_sta.$corner.*" $key]} {
      lappend open_items [string range $key [string length "flat_sta.$corner."] end]
    }
  }
  close $listing
}

proc item {name ok text} {
  global counts open_items missed
  if {$ok} {
    set verdict PASS
  } elseif {$name in $open_items} {
    set verdict OPEN
    lappend missed $name
  } else {
    set verdict FAIL
    lappend missed $name
  }
  dict incr counts $verdict
  puts [format "%-4s %-22s %s" $verdict $name $text]
}

proc note {name text} {
  puts [format "N/A  %-22s %s" $name $text]
}

proc ps {value} {
  return [format %.1f $value]
}

# inputs
foreach {level path} $netlists {
  if {![file isfile $path]} {
    error "no file $path for $level"
  }
}

# views of one corner
suppress_msg 1212
foreach lib [platform_libs $corner build] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units]} {
  error "slack is read in ps, but the time unit is: $units"
}

# the lane's netlist is read once and serves all four copies
foreach level {erj_lane erj_intake erj} {
  read_verilog [dict get $netlists $level]
}
link_design erj

proc read_parasitics {} {
  read_spef $::env(FLAT_STA_SPEF)
}

# the SDC measures port budgets from the clock arrival once the tree is built, and
# its set_load is only timed right when the SPEF is read after it, hence two reads
if {$clocks eq "propagated"} {
  read_parasitics
  set ::clock_tree_built 1
}
read_sdc_strict $::env(FLAT_STA_SDC)
read_parasitics
if {$clocks eq "ideal"} {
  puts "note: clocks are ideal"
}

# annotation, level by level; a driver without parasitics counts only when its net has
# a load, and a partly annotated net counts against the level of each load that misses
proc owner_of {pin} {
  global instances
  foreach {instance level} $instances {
    if {[string match "$instance/*" $pin]} {
      return $instance
    }
  }
  return erj
}

proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing [dict create]
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> pin]} {
    if {[has_load $pin]} {
      dict set missing [owner_of $pin] $pin 1
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
    set driver $pin
  } elseif {$section eq "partial" && [regexp {^  +(\S+)$} $line -> pin]} {
    dict set missing [owner_of $pin] $driver 1
  } else {
    error "unparsed line in report_parasitic_annotation: $line"
  }
}
if {$section ne "partial"} {
  error "report_parasitic_annotation gave no driver counts"
}
foreach owner [concat erj [dict keys $instances]] {
  if {$owner eq "erj"} {
    set nets [llength [get_nets *]]
  } else {
    set nets [llength [get_nets $owner/*]]
  }
  if {$nets == 0} {
    error "no nets in $owner"
  }
  set count [expr {[dict exists $missing $owner] ? [dict size [dict get $missing $owner]] : 0}]
  set annotated_pct [expr {100.0 * ($nets - $count) / $nets}]
  set text [format "%d of %d loaded nets without parasitics (%.2f%% annotated, at least %s%%)" \
    $count $nets $annotated_pct $min_annotated_pct]
  if {$count > 0} {
    append text ", first [lindex [dict keys [dict get $missing $owner]] 0]"
  }
  item annotation_$owner [expr {$annotated_pct >= $min_annotated_pct}] $text
}

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set setup_text "WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
set hold_text "WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"

# the worst paths, and the endpoints of the worst of each
set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths]} {
  set path [lindex $paths 0]
  append setup_text ", worst [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $paths]} {
  set path [lindex $paths 0]
  append hold_text ", worst [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
file mkdir $out
foreach {check type} {setup max hold min} {
  report_checks -path_delay $type -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $out/${check}_paths.rpt
}

# setup is judged at the slow corner, hold at the fast one
if {$corner eq "SS"} {
  item setup [expr {$setup_wns >= 0}] $setup_text
  note hold "$hold_text (judged at FF)"
} else {
  item hold [expr {$hold_wns >= 0}] $hold_text
  note setup "$setup_text (judged at SS)"
}

# a pending row must go once nothing under it fails
foreach name $open_items {
  if {$name ni $missed} {
    puts [format "FAIL %-22s listed as pending but nothing under it fails: remove the row" $name]
    dict incr counts FAIL
  }
}

puts "flat_sta $corner: [dict get $counts PASS] passed, [dict get $counts OPEN] open, [dict get $counts FAIL] failed"
