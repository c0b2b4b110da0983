source flow/lib/platform.tcl
source flow/erj/setup.tcl

foreach lef [concat [platform_lefs] $extra_lefs] {
  read_lef $lef
}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/3_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc pin_point {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# driver to farthest load of every signal net, clock nets excepted
set lengths {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver {}
  set loads {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
    set point [pin_point [$iterm getBBox]]
    if {[$iterm isOutputSignal]} {
      set driver $point
    } elseif {[$iterm isInputSignal]} {
      lappend loads $point
    }
  }
  foreach bterm [$net getBTerms] {
    set point [pin_point [$bterm getBBox]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $point
    } else {
      lappend loads $point
    }
  }
  if {$clock || $driver eq "" || [llength $loads] == 0} {
    continue
  }
  set longest 0.0
  foreach load $loads {
    set longest [expr {max($longest, abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1]))}]
  }
  # once routed, a single load's wire is its path; a branching net's total
  # wire bounds its longest path from above
  set routed 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set routed [expr {[$wire getLength] / $dbu}]
    if {[llength $loads] == 1} {
      set longest [expr {max($longest, $routed)}]
    }
  }
  lappend lengths [list $longest [$net getName] [llength $loads] $routed]
}
if {[llength $lengths] == 0} {
  error "no signal nets in $odb"
}
set lengths [lsort -real -decreasing -index 0 $lengths]

# standard cells over a partition
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set covered {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach partition $partitions {
    if {[$box xMin] < [$partition xMax] && [$partition xMin] < [$box xMax] &&
        [$box yMin] < [$partition yMax] && [$partition yMin] < [$box yMax]} {
      lappend covered [$inst getName]
      break
    }
  }
}

set over [lmap entry $lengths {expr {[lindex $entry 0] > $max_unbuffered_um ? $entry : [continue]}}]
set branching [lmap entry $lengths {
  expr {[lindex $entry 0] <= $max_unbuffered_um && [lindex $entry 3] > $max_unbuffered_um ? $entry : [continue]}
}]
regexp {^[0-9_]*(.*)\.odb$} [file tail $odb] -> stage
set report $build_dir/reports/${stage}_long_nets.rpt
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "database $odb"
puts $channel [format "signal nets %d, longest %.1f um, over %.0f um %d, branching with more wire %d, cells over partitions %d" \
  [llength $lengths] [lindex $lengths 0 0] $max_unbuffered_um [llength $over] [llength $branching] [llength $covered]]
puts $channel "\nlongest nets, driver to farthest load (um), loads, routed wire (um)"
foreach entry [concat [lrange $lengths 0 29] $branching] {
  lassign $entry length name loads routed
  puts $channel [format "%8.1f  %5d  %8.1f  %s" $length $loads $routed $name]
}
foreach name [lrange $covered 0 29] {
  puts $channel "over a partition: $name"
}
close $channel
puts [format "long nets: longest %.1f um, %d over %.0f um, %d branching with more wire, %d cells over partitions, see %s" \
  [lindex $lengths 0 0] [llength $over] $max_unbuffered_um [llength $branching] [llength $covered] $report]
if {[llength $over] > 0 || [llength $branching] > 0 || [llength $covered] > 0} {
  error "[llength $over] nets longer than $max_unbuffered_um um unbuffered, [llength $branching] branching nets with more\
    wire than that, [llength $covered] cells over partitions"
}
