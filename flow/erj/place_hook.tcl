set block [ord::get_db_block]
set_wire_rc -signal -layers $long_wire_layers

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# partitions with their row halo, and the core, in microns
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [expr {[microns [$box xMin]] - $partition_row_halo}] \
      [expr {[microns [$box yMin]] - $partition_row_halo}] [expr {[microns [$box xMax]] + $partition_row_halo}] \
      [expr {[microns [$box yMax]] + $partition_row_halo}]]
  }
}

proc inside {box x y} {
  lassign $box x_min y_min x_max y_max
  return [expr {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max}]
}

# free extent around a point outside the partitions, east-west and
# north-south, in microns
proc gap_at {x y} {
  global core_box partition_boxes
  lassign $core_box west south east north
  foreach box $partition_boxes {
    lassign $box x_min y_min x_max y_max
    if {$y > $y_min && $y < $y_max} {
      if {$x_max <= $x} {
        set west [expr {max($west, $x_max)}]
      } elseif {$x_min >= $x} {
        set east [expr {min($east, $x_min)}]
      }
    }
    if {$x > $x_min && $x < $x_max} {
      if {$y_max <= $y} {
        set south [expr {max($south, $y_max)}]
      } elseif {$y_min >= $y} {
        set north [expr {min($north, $y_min)}]
      }
    }
  }
  return [list [expr {$east - $west}] [expr {$north - $south}]]
}

# the bus chains run east-west, so a repeater in a strip that runs east-west
# (the bands above and below the lanes) pulls its hops along the strip's few
# tracks; such sites count as this much farther away
proc strip_penalty {x y} {
  global narrow_gap strip_penalty_um
  lassign [gap_at $x $y] across along
  return [expr {$along < $narrow_gap && $across >= $narrow_gap ? $strip_penalty_um : 0.0}]
}

# nearest point where a top cell can stand: in the core and off the
# partitions, a little into the channel so that legalization keeps it there;
# with penalty, a side in an east-west strip counts as farther
proc channel_point {x y {penalty 0}} {
  global core_box partition_boxes channel_inset
  lassign $core_box core_x_min core_y_min core_x_max core_y_max
  set x [expr {min(max($x, $core_x_min + $channel_inset), $core_x_max - $channel_inset)}]
  set y [expr {min(max($y, $core_y_min + $channel_inset), $core_y_max - $channel_inset)}]
  foreach box $partition_boxes {
    if {![inside $box $x $y]} {
      continue
    }
    lassign $box x_min y_min x_max y_max
    set best {}
    foreach candidate [list [list [expr {$x_min - $channel_inset}] $y] [list [expr {$x_max + $channel_inset}] $y] \
                            [list $x [expr {$y_min - $channel_inset}]] [list $x [expr {$y_max + $channel_inset}]]] {
      lassign $candidate candidate_x candidate_y
      if {$candidate_x < $core_x_min || $candidate_x > $core_x_max || $candidate_y < $core_y_min || $candidate_y > $core_y_max} {
        continue
      }
      set blocked 0
      foreach other $partition_boxes {
        if {[inside $other $candidate_x $candidate_y]} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$penalty} {
        set distance [expr {$distance + [strip_penalty $candidate_x $candidate_y]}]
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $candidate_x $candidate_y]
      }
    }
    if {$best eq ""} {
      error [format "no channel near %.1f %.1f" $x $y]
    }
    return [lrange $best 1 2]
  }
  return [list $x $y]
}

# free row area and the area taken, in bins, so that repeaters spread along
# a channel instead of piling up where their routes meet it
proc bin_key {x y} {
  global bin_size
  return "[expr {int(floor($x / $bin_size))}],[expr {int(floor($y / $bin_size))}]"
}

proc count_bins {} {
  global bin_size bin_free bin_used
  array unset bin_free
  array unset bin_used
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x_min [microns [$box xMin]]
    set x_max [microns [$box xMax]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set height [microns [$box dy]]
    for {set column [expr {int(floor($x_min / $bin_size))}]} {$column * $bin_size < $x_max} {incr column} {
      set overlap [expr {min($x_max, ($column + 1) * $bin_size) - max($x_min, $column * $bin_size)}]
      set key "$column,[expr {int(floor($y / $bin_size))}]"
      if {![info exists bin_free($key)]} {
        set bin_free($key) 0.0
      }
      set bin_free($key) [expr {$bin_free($key) + $overlap * $height}]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    take_area [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  }
}

proc take_area {x y area} {
  global bin_used
  set key [bin_key $x $y]
  if {![info exists bin_used($key)]} {
    set bin_used($key) 0.0
  }
  set bin_used($key) [expr {$bin_used($key) + $area}]
}

proc has_room {x y area} {
  global bin_free bin_used bin_fill
  set key [bin_key $x $y]
  if {![info exists bin_free($key)]} {
    return 0
  }
  set used [expr {[info exists bin_used($key)] ? $bin_used($key) : 0.0}]
  return [expr {$used + $area <= $bin_fill * $bin_free($key)}]
}

# the channel point nearest to x y whose bin still has room, strips counted
# as farther than they are
proc repeater_site {x y} {
  global repeater_area site_offsets
  lassign [channel_point $x $y 1] x y
  set best {}
  foreach offset $site_offsets {
    lassign $offset dx dy shift
    if {$best ne "" && $shift >= [lindex $best 0]} {
      break
    }
    set site [channel_point [expr {$x + $dx}] [expr {$y + $dy}] 1]
    if {[has_room {*}$site $repeater_area]} {
      set cost [expr {$shift + [strip_penalty {*}$site]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $site]
      }
    }
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  return [lindex $best 1]
}

# spare cells are placed and fixed before the hook, the scan-out spare flops beside their pins
proc move_to {inst x y} {
  if {[$inst isFixed]} {
    return
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# pin positions in microns
proc iterm_point {iterm} {
  if {[[$iterm getInst] isBlock]} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [list [microns $x] [microns $y]]
}

proc bterm_point {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  return [list [microns $x] [microns $y]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a net's driver and loads as {object point} pairs; clock and supply nets
# are left to the clock tree and the grid
proc net_ends {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK"} {
      return {}
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm [iterm_point $iterm]]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm [iterm_point $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list $bterm [bterm_point $bterm]]
    } else {
      lappend loads [list $bterm [bterm_point $bterm]]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return {}
  }
  return [list $driver $loads]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc single_load {net} {
  set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set outputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
  if {[llength $iterms] == 1 && [llength $outputs] == 0} {
    return [lindex $iterms 0]
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
}

# the cells between a port and its first or last flop: port buffers, the
# east output and credit registers and the gates at the reset-qualified outputs
proc port_cells {bterm} {
  set net [$bterm getNet]
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    for {set depth 0} {$depth < 2} {incr depth} {
      set load [single_load $net]
      if {$load eq "" || [[$load getInst] isBlock]} {
        break
      }
      set inst [$load getInst]
      lappend cells $inst
      if {[[$inst getMaster] isSequential] || [llength [signal_inputs $inst]] > 1} {
        break
      }
      set net [[output_iterm $inst] getNet]
    }
    return $cells
  }
  # a register's scan output also feeds the next flop of its chain, which
  # does not count as a load here
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    set pins [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? [continue] : $iterm}}]
    foreach iterm $pins {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getInst] isBlock] || [llength $pins] + [llength [$net getBTerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set inputs [signal_inputs $inst]
    if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $cells
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# loads in groups of nearby pins, farthest from the driver first
proc load_groups {origin loads radius} {
  set loads [lsort -decreasing -command [list apply {{origin a b} {
    expr {[distance $origin [lindex $a 1]] < [distance $origin [lindex $b 1]] ? -1 : 1}
  }} $origin] $loads]
  set groups {}
  while {[llength $loads] > 0} {
    set seed [lindex $loads 0 1]
    set group {}
    set rest {}
    foreach load $loads {
      if {[distance $seed [lindex $load 1]] <= $radius} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    lappend groups $group
    set loads $rest
  }
  return $groups
}

# repeater sites along the straight line from origin to the group, or along
# one of the two L routes, each moved to a channel; the line crosses the
# lanes, whose M6 and M7 are free, where an L keeps to the strips around
# them. The line is first tried shifted across its direction by up to
# chain_spread_um, a different amount for each chain, so that the chains of
# one bus leave their channel at different heights instead of sharing the
# M6 tracks at one. The best route has no hop over its limit (the first and
# the last may have their own), then the fewest sites in strips, then the
# shifted line, then the shortest longest hop.
proc repeater_sites {origin targets count first_reach last_reach} {
  global repeater_reach chain_spread_um chain_index
  set centre [centroid $targets]
  lassign $origin x0 y0
  lassign $centre x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  incr chain_index
  set shift [expr {$chain_spread_um * (2.0 * fmod($chain_index * 0.6180339887, 1.0) - 1.0)}]
  set best {}
  foreach route {shifted straight horizontal vertical} {
    set sites {}
    for {set index 1} {$index <= $count} {incr index} {
      set fraction [expr {double($index) / ($count + 1)}]
      if {$route in {shifted straight}} {
        set x [expr {$x0 + $fraction * $dx}]
        set y [expr {$y0 + $fraction * $dy}]
        if {$route eq "shifted"} {
          if {abs($dx) >= abs($dy)} {
            set y [expr {$y + $shift}]
          } else {
            set x [expr {$x + $shift}]
          }
        }
      } else {
        set along [expr {$length * $fraction}]
        set first [expr {min($along, $route eq "horizontal" ? abs($dx) : abs($dy))}]
        set second [expr {$along - $first}]
        if {$route eq "horizontal"} {
          set x [expr {$x0 + ($dx < 0 ? -$first : $first)}]
          set y [expr {$y0 + ($dy < 0 ? -$second : $second)}]
        } else {
          set y [expr {$y0 + ($dy < 0 ? -$first : $first)}]
          set x [expr {$x0 + ($dx < 0 ? -$second : $second)}]
        }
      }
      lappend sites [repeater_site $x $y]
    }
    set excess 0.0
    set longest 0.0
    set strips 0
    set previous $origin
    set limit $first_reach
    foreach site $sites {
      set hop [distance $previous $site]
      set excess [expr {max($excess, $hop - $limit)}]
      set longest [expr {max($longest, $hop)}]
      if {[strip_penalty {*}$site] > 0} {
        incr strips
      }
      set previous $site
      set limit $repeater_reach
    }
    set limit [expr {min($limit, $last_reach)}]
    foreach target $targets {
      set hop [distance $previous $target]
      set excess [expr {max($excess, $hop - $limit)}]
      set longest [expr {max($longest, $hop)}]
    }
    set score [list $excess $strips [expr {$route ne "shifted"}] $longest]
    if {$best eq "" || [better $score [lrange $best 0 3]]} {
      set best [list {*}$score $sites]
    }
  }
  return $best
}

# a hop that the channels left over its limit gets a repeater at its
# middle, until every hop is within its limit; the chain's sites are then
# never more than the planned reach apart, whatever room the channels had
proc split_long_hops {origin sites targets first_reach last_reach} {
  global repeater_reach
  for {set split 0} {$split < 8} {incr split} {
    set points [list $origin {*}$sites [centroid $targets]]
    set long -1
    for {set index 0} {$index < [llength $sites] + 1} {incr index} {
      set limit [expr {$index == 0 ? $first_reach : $repeater_reach}]
      if {$index == [llength $sites]} {
        set limit [expr {min($limit, $last_reach)}]
        set hop [tcl::mathfunc::max {*}[lmap target $targets {distance [lindex $points $index] $target}]]
      } else {
        set hop [distance [lindex $points $index] [lindex $points [expr {$index + 1}]]]
      }
      if {$hop > $limit} {
        set long $index
        break
      }
    }
    if {$long < 0} {
      break
    }
    lassign [lindex $points $long] x0 y0
    lassign [lindex $points [expr {$long + 1}]] x1 y1
    set sites [linsert $sites $long [repeater_site [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
  }
  return $sites
}

proc better {score other} {
  foreach value $score reference $other {
    if {$value < $reference - 1e-6} {
      return 1
    }
    if {$value > $reference + 1e-6} {
      return 0
    }
  }
  return 0
}

proc reconnect {object net} {
  set old [$object getNet]
  $object disconnect
  $object connect $net

  # A port leaves its name with the net it left, and the netlist writer then drove the
  # port from both nets (ahb_hreadyout from two tie cells), so the name moves with it.
  if {[string match "*dbBTerm*" $object] && $old ne "NULL" && [$old getName] eq [$object getName]} {
    set name [$old getName]
    $old rename "[$net getName]_source"
    $net rename $name
  }
}

# a repeater at a point that takes over the given loads of a net
proc insert_repeater {net loads point} {
  global repeater_master repeater_count repeater_area
  set block [ord::get_db_block]
  incr repeater_count
  set inst [odb::dbInst_create $block $repeater_master repeater_$repeater_count]
  set output_net [odb::dbNet_create $block repeater_net_$repeater_count]
  foreach load $loads {
    reconnect $load $output_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output_net
  move_to $inst {*}$point
  take_area {*}$point $repeater_area
  return $inst
}

# chains of repeaters from the driver to every group of loads beyond reach
proc partition_pin {object} {
  return [expr {[string match "*dbITerm*" $object] && [[$object getInst] isBlock]}]
}

proc plant_repeaters {net} {
  global repeater_reach repeater_spacing load_group_radius partition_reach port_buffer_reach repeater_master
  set box [$net getTermBBox]
  if {[microns [expr {[$box dx] + [$box dy]}]] <= $port_buffer_reach} {
    return 0
  }
  set ends [net_ends $net]
  if {$ends eq ""} {
    return 0
  }
  lassign $ends driver loads
  set object [lindex $driver 0]
  if {[string match "*dbITerm*" $object] && [string match TIE* [[[$object getInst] getMaster] getName]]} {
    return 0
  }
  set origin [lindex $driver 1]
  set longest [tcl::mathfunc::max {*}[lmap load $loads {distance $origin [lindex $load 1]}]]

  # a port buffer that drives more than a stub takes the repeater's size
  if {[string match "*dbITerm*" $object] && $longest > $port_buffer_reach} {
    set inst [$object getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getMaster] ne $repeater_master} {
      $inst swapMaster $repeater_master
    }
  }

  # a partition's output drives no more than partition_reach of wire, and a
  # partition's input is a large load that ends a span of at most that much
  set first_reach [expr {[partition_pin $object] ? $partition_reach : $repeater_reach}]
  set far {}
  foreach load $loads {
    set reach [expr {[partition_pin [lindex $load 0]] ? $partition_reach : $repeater_reach}]
    if {[distance $origin [lindex $load 1]] > min($reach, $first_reach)} {
      lappend far $load
    }
  }
  if {[llength $far] == 0} {
    return 0
  }
  set inserted 0
  set groups [load_groups $origin $far $load_group_radius]
  set branches [expr {[llength $groups] + ([llength $far] < [llength $loads])}]
  foreach group $groups {
    set loads_here [lmap load $group {lindex $load 0}]
    set targets [lmap load $group {lindex $load 1}]
    set last_reach $repeater_reach
    foreach load $loads_here {
      if {[partition_pin $load]} {
        set last_reach $partition_reach
      }
    }
    set length [distance $origin [centroid $targets]]
    set count [expr {max(1, int(ceil($length / $repeater_spacing)) - 1)}]
    set best {}
    for {set attempt 0} {$attempt < 4} {incr attempt} {
      set plan [repeater_sites $origin $targets $count $first_reach $last_reach]
      if {$best eq "" || [lindex $plan 0] < [lindex $best 0]} {
        set best $plan
      }
      if {[lindex $plan 0] <= 0} {
        break
      }
      incr count
    }
    set sites [split_long_hops $origin [lindex $best end] $targets $first_reach $last_reach]
    # where the net branches, each chain starts with a repeater at the
    # driver, so that the driver never sees more than one span of wire
    if {$branches > 1} {
      set sites [linsert $sites 0 [repeater_site {*}$origin]]
    }
    foreach site [lreverse $sites] {
      set repeater [insert_repeater $net $loads_here $site]
      set loads_here [list [$repeater findITerm A]]
      incr inserted
    }
  }
  return $inserted
}

proc plant_all {} {
  count_bins
  set inserted 0
  set nets 0
  foreach net [signal_nets] {
    set count [plant_repeaters $net]
    if {$count > 0} {
      incr inserted $count
      incr nets
    }
  }
  puts "placement: $inserted repeaters on $nets nets"
}

# each tie cell keeps its largest group of loads and moves to it, and the
# loads of its other groups go to the nearest tie of the same kind. A load
# with no such tie within port_buffer_reach gets a tie of its own beside it.
# The timer misses the constant of a tie cell added in this session and
# reports its loads as unconstrained, so those loads are held at the tie's
# value until the session ends; later stages read the tie itself.
proc place_ties {} {
  global load_group_radius max_fanout port_buffer_reach
  set ties {}
  set strays {}
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set ends [net_ends $net]
    if {$ends eq ""} {
      continue
    }
    set groups [lsort -integer -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
      [load_groups [lindex $ends 0 1] [lindex $ends 1] $load_group_radius]]
    set point [channel_point {*}[centroid [lmap load [lindex $groups 0] {lindex $load 1}]]]
    move_to $inst {*}$point
    lappend ties [list $inst $net $point]
    set kept([$inst getName]) [llength [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
      foreach load $group {
        lappend strays [list {*}$load [[$inst getMaster] getName]]
      }
    }
  }
  foreach stray $strays {
    lassign $stray object point master
    set best {}
    foreach tie $ties {
      lassign $tie inst net tie_point
      if {[[$inst getMaster] getName] ne $master || $kept([$inst getName]) >= $max_fanout} {
        continue
      }
      set length [distance $point $tie_point]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $inst $net]
      }
    }
    if {$best eq "" || [lindex $best 0] > $port_buffer_reach} {
      set block [ord::get_db_block]
      incr added
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] stray_tie_$added]
      set net [odb::dbNet_create $block stray_tie_net_$added]
      [output_iterm $inst] connect $net
      set tie_point [channel_point {*}$point]
      move_to $inst {*}$tie_point
      lappend ties [list $inst $net $tie_point]
      set kept([$inst getName]) 0
      set best [list 0 $inst $net]
    }
    lassign $best length inst net
    reconnect $object $net
    incr kept([$inst getName])
    if {[string match stray_tie_* [$inst getName]]} {
      set value [expr {[string match TIEHI* $master] ? 1 : 0}]
      if {[string match "*dbITerm*" $object]} {
        set_case_analysis $value [get_pins [[$object getInst] getName]/[[$object getMTerm] getName]]
      } else {
        set_case_analysis $value [get_ports [$object getName]]
      }
    }
  }
  puts "placement: [llength $strays] tie loads moved to nearer ties, $added ties added"
}

# cells that repair buffers left over a partition go to the nearest channel
proc clear_partitions {} {
  global partition_boxes
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach partition $partition_boxes {
      if {[inside $partition $x $y]} {
        move_to $inst {*}[channel_point $x $y]
        incr moved
        break
      }
    }
  }
  puts "placement: $moved cells moved off partitions"
}

# the repair buffers were placed for the cells' global positions, before
# the port cells moved to their pins, so they go and the nets are planned
# again; port buffers stay
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" ||
      [llength [$input_net getBTerms]] > 0 || [llength [$output_net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      reconnect $iterm $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "placement: $removed repair buffers removed"

# port buffers, east output registers and credit registers at their pins
set port_placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set point [channel_point {*}[bterm_point $bterm]]
  foreach inst [port_cells $bterm] {
    move_to $inst {*}$point
    lappend port_placed $inst
  }
}
puts "placement: [llength $port_placed] port cells at their pins"
place_ties
detailed_placement -max_displacement $hook_displacement

# repeaters on the partitions' buses and the top's long nets
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set repeater_area [expr {[microns [$repeater_master getWidth]] * [microns [$repeater_master getHeight]]}]
set site_offsets {}
for {set dx -$site_search} {$dx <= $site_search} {set dx [expr {$dx + $bin_size / 2.0}]} {
  for {set dy -$site_search} {$dy <= $site_search} {set dy [expr {$dy + $bin_size / 2.0}]} {
    lappend site_offsets [list $dx $dy]
  }
}
set site_offsets [lsort -real -index 2 [lmap offset $site_offsets {
  list {*}$offset [expr {abs([lindex $offset 0]) + abs([lindex $offset 1])}]
}]]
set repeater_count 0
set chain_index 0
plant_all

# the first sets were sized from the cells before the repeaters, about a
# third of the final area, so sets are added until the share holds, each at
# the cell farthest from any set
set cell_area 0.0
set spare_area 0.0
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master getMTermCount] > 2} {
    lappend cell_points [centre_of $inst]
  }
}
set share [expr {$spare_area_percent / 100.0}]
set added_sets [expr {max(0, int(ceil(($share * $cell_area - $spare_area) / (1.0 - $share) / $set_area)))}]

# distance from each cell to its nearest set, in buckets of the reach;
# a cell with no set in the buckets around it counts as two buckets away
set reach_bucket [expr {$spare_reach_um * $dbu}]
proc bucket_of {x y} {
  global reach_bucket
  return "[expr {int(floor($x / $reach_bucket))}],[expr {int(floor($y / $reach_bucket))}]"
}
proc around {x y} {
  global reach_bucket
  set column [expr {int(floor($x / $reach_bucket))}]
  set row [expr {int(floor($y / $reach_bucket))}]
  set keys {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      lappend keys [expr {$column + $dx}],[expr {$row + $dy}]
    }
  }
  return $keys
}
set set_buckets [dict create]
foreach entry $sets {
  dict lappend set_buckets [bucket_of {*}[lrange $entry 0 1]] [lrange $entry 0 1]
}
set cell_buckets [dict create]
set index 0
foreach point $cell_points {
  lassign $point x y
  set nearest [expr {2.0 * $reach_bucket}]
  foreach key [around $x $y] {
    if {[dict exists $set_buckets $key]} {
      foreach centre [dict get $set_buckets $key] {
        set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
      }
    }
  }
  set cell_distance($index) $nearest
  dict lappend cell_buckets [bucket_of $x $y] $index
  incr index
}

set first_new [llength $sets]
for {set count 0} {$count < $added_sets} {incr count} {
  set farthest 0
  for {set index 1} {$index < [llength $cell_points]} {incr index} {
    if {$cell_distance($index) > $cell_distance($farthest)} {
      set farthest $index
    }
  }
  lassign [place_set {*}[lindex $cell_points $farthest] plain {}] centre_x centre_y
  foreach key [around $centre_x $centre_y] {
    if {[dict exists $cell_buckets $key]} {
      foreach index [dict get $cell_buckets $key] {
        lassign [lindex $cell_points $index] x y
        set cell_distance($index) [expr {min($cell_distance($index), hypot($centre_x - $x, $centre_y - $y))}]
      }
    }
  }
}

# new flops take the clock of the nearest flop where it stands now
set flop_buckets [dict create]
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lassign [centre_of $inst] x y
    dict lappend flop_buckets [expr {int($x / $bucket_size)}],[expr {int($y / $bucket_size)}] [list $x $y $inst]
  }
}
set clock_ports [dict create]
set held_inputs {}
for {set index $first_new} {$index < [llength $sets]} {incr index} {
  lassign [lindex $sets $index] centre_x centre_y kind domain parts
  set name spare_$index
  if {[$block findInst ${name}_flop] ne "NULL"} {
    error "spare set $name exists already"
  }
  set tie_net [odb::dbNet_create $block ${name}_low]
  foreach part $parts {
    lassign $part kind master left bottom orient
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} {
        $iterm connect [dict get $supplies [$iterm getSigType]]
      } elseif {$kind eq "flop" && $pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$kind eq "flop" && $pin in {CLK SI}} {
        continue
      } elseif {$kind eq "tie" || [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$kind eq "flop"} {
      set port [clock_root [[nearest_flop $centre_x $centre_y] findITerm CLK]]
      if {![dict exists $clock_ports $port]} {
        dict set clock_ports $port [[$block findBTerm $port] getNet]
      }
      [$inst findITerm CLK] connect [dict get $clock_ports $port]
      lappend held_inputs ${name}_flop/D
    } elseif {$kind ne "tie"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
}

# the timer misses the constant of a tie cell added once timing has been
# updated, so the new flops' data inputs are held low for this session
if {[llength $held_inputs] > 0} {
  set_case_analysis 0 [get_pins $held_inputs]
}

# chains again with the new flops; the stitcher refuses a flop that already
# drives a port, so the top's own scan outputs are freed first
if {$added_sets > 0} {
  foreach {domain ports} $scan_chains {
    lassign $ports first_port last_port
    for {set port $first_port} {$port <= $last_port} {incr port} {
      [$block findBTerm scan_out\[$port\]] disconnect
    }
  }
  source flow/scan_stitch.tcl

  # repeaters that served the old chain order now drive nothing
  set swept 0
  set sweeping 1
  while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL" && ([llength [$output_net getBTerms]] > 0 || [llength [$output_net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
      incr swept
      set sweeping 1
    }
  }
  puts "placement: $swept buffers without loads removed"
  plant_all
}
set spare_area [expr {$spare_area + $added_sets * $set_area}]
puts [format "spares: %d sets added after the repeaters, %d in all, %.1f um2, %.2f%% of %.0f um2 of cells" $added_sets \
  [llength $sets] $spare_area [expr {100.0 * $spare_area / ($cell_area + $added_sets * $set_area)}] \
  [expr {$cell_area + $added_sets * $set_area}]]

# fanout trees and slew repair, then repeaters again on what they left
# long; the repair runs twice since cells it leaves over a partition move
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  clear_partitions
  plant_all
}

# legalization moves a repeater out of a full channel far enough to leave
# a hop over its reach, so the nets are planned again where the cells stand
for {set pass 0} {$pass < 2} {incr pass} {
  detailed_placement -max_displacement $hook_displacement
  plant_all
}
detailed_placement -max_displacement $hook_displacement
global_connect
