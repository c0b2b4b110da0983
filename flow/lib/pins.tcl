# ports of the given base names, each bus in bit order
proc ports_in_order {names} {
  set ordered {}
  foreach name $names {
    set bits [get_ports -quiet "$name $name\\\[*\\\]"]
    if {[llength $bits] == 0} {
      error "no port matches $name"
    }
    set bit_names {}
    foreach bit $bits {
      lappend bit_names [get_full_name $bit]
    }
    lappend ordered {*}[lsort -dictionary $bit_names]
  }
  return $ordered
}

# track centres of a layer between two coordinates across its direction,
# without those beside a supply strap on that layer; with at, only straps
# that reach within a micron of that point along the layer count. A strap
# wider than a track keeps the spacing that the layer's table gives its
# width (72 nm on ASAP7's M5, three times the minimum)
proc free_tracks {layer_name low high {at {}}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDefUnits]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set reach [expr {1.0 * $dbu}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$at ne ""} {
          set along_low [expr {$vertical ? [$box yMin] : [$box xMin]}]
          set along_high [expr {$vertical ? [$box yMax] : [$box xMax]}]
          if {$along_high < $at * $dbu - $reach || $along_low > $at * $dbu + $reach} {
            continue
          }
        }
        set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
        set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
        set clearance [expr {[$layer getSpacing $width $length] + [$layer getWidth] / 2}]
        if {$vertical} {
          lappend straps [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]
        } else {
          lappend straps [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]
        }
      }
    }
  }
  set grid [$block findTrackGrid $layer]
  set tracks {}
  foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$position < $low * $dbu || $position > $high * $dbu} {
      continue
    }
    set blocked 0
    foreach {strap_low strap_high} $straps {
      if {$position > $strap_low && $position < $strap_high} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend tracks $position
    }
  }
  return $tracks
}

# a pin of the layer's width at a point, in microns; inside the die it is an area pin
proc place_pin_at {pin layer_name x y {vertical 1}} {
  set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / [[ord::get_db_block] getDefUnits]}]
  set length 0.2
  set size [expr {$vertical ? [list $width $length] : [list $length $width]}]
  place_pin -pin_name $pin -layer $layer_name -location [list $x $y] -pin_size $size
}

# pin centre one half length inside the die edge
proc edge_position {edge} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set inset 0.1
  switch $edge {
    south {return [expr {double([$die yMin]) / $dbu + $inset}]}
    north {return [expr {double([$die yMax]) / $dbu - $inset}]}
    west {return [expr {double([$die xMin]) / $dbu + $inset}]}
    east {return [expr {double([$die xMax]) / $dbu - $inset}]}
  }
}

# one pin a track along an edge, centred between low and high
proc place_edge_pins {pins edge layer_name low high {stride 1}} {
  set dbu [[ord::get_db_block] getDefUnits]
  set tracks [free_tracks $layer_name $low $high [edge_position $edge]]
  set count [llength $pins]
  set span [expr {($count - 1) * $stride + 1}]
  if {$span > [llength $tracks]} {
    error "$count pins at every ${stride}th track for [llength $tracks] free $layer_name tracks on the $edge edge"
  }
  set first [expr {([llength $tracks] - $span) / 2}]
  set across [edge_position $edge]
  set vertical [expr {$edge in {north south}}]
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $tracks [expr {$first + $index * $stride}]]
  }
  foreach pin $pins track $chosen {
    set along [expr {double($track) / $dbu}]
    if {$vertical} {
      place_pin_at $pin $layer_name $along $across 1
    } else {
      place_pin_at $pin $layer_name $across $along 0
    }
  }
}

# each pin on the free vertical track nearest to its own x, at height y;
# tracks taken are remembered under key so that later pins avoid them
proc place_pins_near {pins xs y layer_name key} {
  global taken_tracks
  set dbu [[ord::get_db_block] getDefUnits]
  set tracks [free_tracks $layer_name -1e9 1e9]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set pitch [lindex [$grid getGridPatternX 0] 2]
  foreach track $tracks {
    set free($track) 1
  }
  foreach pin $pins x $xs {
    set target [expr {round($x * $dbu)}]
    set best ""
    set start [lindex $tracks [expr {max(0, min([llength $tracks] - 1, [lsearch -sorted -integer -bisect $tracks $target]))}]]
    for {set step 0} {$step < 200 && $best eq ""} {incr step} {
      foreach candidate [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
        if {[info exists free($candidate)] && ![info exists taken_tracks($key,$candidate)]} {
          set best $candidate
          break
        }
      }
    }
    if {$best eq ""} {
      error "no free $layer_name track near $x for $pin"
    }
    set taken_tracks($key,$best) 1
    place_pin_at $pin $layer_name [expr {double($best) / $dbu}] $y 1
  }
}

# tracks of the horizontal layers along the west or east edge as {y layer},
# north first
proc side_slots {edge layer_names low high} {
  set dbu [[ord::get_db_block] getDefUnits]
  set slots {}
  foreach layer_name $layer_names {
    foreach track [free_tracks $layer_name $low $high [edge_position $edge]] {
      lappend slots [list [expr {double($track) / $dbu}] $layer_name]
    }
  }
  return [lsort -real -decreasing -index 0 $slots]
}

# groups of pins, north to south, each on consecutive slots centred on its
# own y where the group before it leaves room
proc place_side_groups {edge slots groups} {
  set across [edge_position $edge]
  set next 0
  foreach {pins centre} $groups {
    set count [llength $pins]
    set nearest [lsearch -real -sorted -decreasing -bisect -index 0 $slots $centre]
    set first [expr {max($next, $nearest - $count / 2)}]
    if {$first + $count > [llength $slots]} {
      error "no room on the $edge edge for [lindex $pins 0] and [expr {$count - 1}] more"
    }
    foreach pin $pins slot [lrange $slots $first [expr {$first + $count - 1}]] {
      lassign $slot y layer_name
      place_pin_at $pin $layer_name $across $y 0
    }
    set next [expr {$first + $count}]
  }
}
