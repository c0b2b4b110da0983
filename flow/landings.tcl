# A metal-only revision may connect a spare gate's output, or a net that A keeps with a driver
# alone, and the VIA12 it then drops on that pin is a new shape on M1. Each such pin gets its
# landing here instead: a VIA12 with as much M2 as the layer's minimum area needs, on a net of
# its own where the pin has none. Revision B's stage reuses these landings.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $build_dir/reports
file mkdir $reports
set report $reports/landings.rpt
set channel [open $report w]
close $channel
proc landing_line {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
  puts "landings: $text"
}

# rules of M2 and V1 from the technology LEF
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set v1 [$tech findLayer V1]
set via12 [$tech findVia VIA12]
set dbu [$tech getDbUnitsPerMicron]
foreach box [$via12 getBoxes] {
  dict set enclosure [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [dict get $enclosure M2] m2_left
set m2_width [$m2 getWidth]
set m2_spacing [$m2 getSpacing]
set m2_length [expr {int(ceil([$m2 getArea] * $dbu * $dbu / $m2_width - 1e-6))}]
set stub [expr {$m2_length + $m2_left - $m2_width / 2}]
set end_to_end 0
foreach rule [$m2 getTechLayerSpacingEolRules] {
  set end_to_end [expr {max($end_to_end, [$rule getEndToEndSpace])}]
}
if {$end_to_end == 0} {
  error "landings: M2 has no end-to-end spacing"
}
# M2's convex corners need 20 nm, so line ends on neighbouring tracks, 18 nm apart, stay
# that far apart along the track too
set corner_spacing 20
set cut_spacing [$v1 getSpacing]

# pins without wires: spare gates' outputs, other cells' unconnected outputs, and the
# drivers of nets that have nothing else
set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      lappend targets $iterm
    }
  }
}
set unconnected [llength $targets]
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getBTerms]] == 0
      && [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    lappend targets [lindex $iterms 0]
  }
}
set spare_outputs [llength [lsearch -all -regexp [lmap iterm $targets {[$iterm getInst] getName}] {^spare_\d+_}]]
landing_line "[llength $targets] pins without wires: $unconnected unconnected outputs ($spare_outputs of spare cells),\
  [expr {[llength $targets] - $unconnected}] nets with a driver alone"

# each unconnected output joins a net of its own, on which the router computes its access
# points; spare gates and nets are dont_touch
proc hold {objects state} {
  foreach object $objects {
    $object setDoNotTouch $state
  }
}
set created {}
foreach iterm $targets {
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  set name "[$inst getName]_[[$iterm getMTerm] getName]"
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "landings: net $name exists"
  }
  set touch [$inst isDoNotTouch]
  hold [list $inst] 0
  $iterm connect $net
  hold [list $inst $net] $touch
  lappend created $net
}
log_elapsed landing_nets
pin_access
log_elapsed pin_access

# an access point is given in its master's frame
proc die_point {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {}
    MX {set y [expr {[$master getHeight] - $y}]}
    MY {set x [expr {[$master getWidth] - $x}]}
    R180 {
      set x [expr {[$master getWidth] - $x}]
      set y [expr {[$master getHeight] - $y}]
    }
    default {error "landings: [$inst getName] stands in orientation [$inst getOrient]"}
  }
  return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
}

# M2 shapes and V1 cuts near the pins, in buckets of 1 um by one M2 pitch
set bucket_x 1000
set bucket_y 36
set near [dict create]
foreach iterm $targets {
  set box [$iterm getBBox]
  for {set column [expr {([$box xMin] - 500) / $bucket_x}]} {$column <= ([$box xMax] + 500) / $bucket_x} {incr column} {
    for {set row [expr {([$box yMin] - 500) / $bucket_y}]} {$row <= ([$box yMax] + 500) / $bucket_y} {incr row} {
      dict set near $column,$row 1
    }
  }
}
proc bucket_add {kind box owner} {
  global buckets bucket_x bucket_y near
  lassign $box x1 y1 x2 y2
  for {set column [expr {$x1 / $bucket_x}]} {$column <= $x2 / $bucket_x} {incr column} {
    for {set row [expr {$y1 / $bucket_y}]} {$row <= $y2 / $bucket_y} {incr row} {
      if {[dict exists $near $column,$row]} {
        dict lappend buckets $kind,$column,$row [list {*}$box $owner]
      }
    }
  }
}
proc bucket_near {kind box margin} {
  global buckets bucket_x bucket_y
  lassign $box x1 y1 x2 y2
  set found {}
  for {set column [expr {($x1 - $margin) / $bucket_x}]} {$column <= ($x2 + $margin) / $bucket_x} {incr column} {
    for {set row [expr {($y1 - $margin) / $bucket_y}]} {$row <= ($y2 + $margin) / $bucket_y} {incr row} {
      if {[dict exists $buckets $kind,$column,$row]} {
        lappend found {*}[dict get $buckets $kind,$column,$row]
      }
    }
  }
  return [lsort -unique $found]
}
proc add_via_boxes {via x y owner} {
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in {M2 V1}} {
      bucket_add $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $owner
    }
  }
}

# The router's patches are no path shapes. Their deltas are read from the wire's codes and
# their layer and point from a decoder, since the decoder's own accessor takes references.
proc wire_patches {wire} {
  set deltas {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend deltas [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {0 0}
  set patches {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      4 {set point [$decoder getPoint]}
      5 {set point [lrange [$decoder getPoint_ext] 0 1]}
      8 {
        lassign $point x y
        lassign [lindex $deltas [llength $patches]] x1 y1 x2 y2
        lappend patches [list [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  if {[llength $patches] != [llength $deltas]} {
    error "landings: [[$wire getNet] getName] has [llength $deltas] patch codes and [llength $patches] patches"
  }
  return $patches
}

set buckets [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set owner [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
          add_via_boxes $via $x $y $owner
        } elseif {[[$shape getTechLayer] getName] eq "M2"} {
          bucket_add M2 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $owner
        }
      }
    }
    foreach patch [wire_patches $wire] {
      if {[lindex $patch 0] eq "M2"} {
        bucket_add M2 [lrange $patch 1 4] $owner
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        add_via_boxes $via $x $y $owner
      } elseif {[[$sbox getTechLayer] getName] eq "M2"} {
        bucket_add M2 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $owner
      }
    }
  }
}

# obstructions of the cells on M2 and V1, such as a flop's
set obstructed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![dict exists $obstructed $master]} {
    set boxes {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M2 V1}} {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set obstructed $master $boxes
  }
  foreach box [dict get $obstructed $master] {
    lassign $box layer x1 y1 x2 y2
    lassign [die_point $inst [list $x1 $y1]] ax ay
    lassign [die_point $inst [list $x2 $y2]] bx by
    bucket_add $layer [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]] \
      inst:[$inst getName]
  }
}
log_elapsed wire_index

# M2 tracks along y and M1 tracks along x, where the router puts a pin's VIA12
proc track_coordinates {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  return [lsort -integer -unique [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
}
set m2_rows [track_coordinates M2 y]
set m1_columns [track_coordinates M1 x]
proc between {values low high} {
  set first [lsearch -integer -sorted -bisect $values [expr {$low - 1}]]
  set found {}
  foreach value [lrange $values [expr {$first + 1}] end] {
    if {$value > $high} {
      break
    }
    lappend found $value
  }
  return $found
}

proc covered {box rects} {
  lassign $box x1 y1 x2 y2
  set points {}
  foreach rect $rects {
    lassign $rect left bottom right top
    lappend xs $left $right
    lappend ys $bottom $top
  }
  foreach x [lsort -integer -unique [concat $xs $x1 $x2]] {
    if {$x < $x1 || $x >= $x2} {
      continue
    }
    foreach y [lsort -integer -unique [concat $ys $y1 $y2]] {
      if {$y < $y1 || $y >= $y2} {
        continue
      }
      set inside 0
      foreach rect $rects {
        lassign $rect left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

# points at which the VIA12's M1 lies wholly on the pin, so that M1 gains nothing beyond
# the cell; the nearest to the router's preferred access point come first
proc candidates {iterm} {
  global enclosure m1_columns m2_rows
  set rects {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    if {[$layer getName] eq "M1"} {
      lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  lassign [dict get $enclosure M1] left bottom right top
  set points {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set columns [between $m1_columns [expr {$x1 - $left}] [expr {$x2 - $right}]]
    if {$x2 - $x1 >= $right - $left} {
      lappend columns [expr {($x1 + $x2) / 2}]
    }
    foreach x $columns {
      foreach y [between $m2_rows [expr {$y1 - $bottom}] [expr {$y2 - $top}]] {
        if {[covered [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]] $rects]} {
          lappend points [list $x $y]
        }
      }
    }
  }
  set points [lsort -unique $points]
  set preferred [lindex [$iterm getPrefAccessPoints] 0]
  if {$preferred eq ""} {
    set box [$iterm getBBox]
    set target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set target [die_point [$iterm getInst] [$preferred getPoint]]
  }
  return [lsort -command [list closer $target] $points]
}

proc closer {target a b} {
  lassign $target x y
  set distance_a [expr {abs([lindex $a 0] - $x) + abs([lindex $a 1] - $y)}]
  set distance_b [expr {abs([lindex $b 0] - $x) + abs([lindex $b 1] - $y)}]
  return [expr {$distance_a - $distance_b}]
}

# The landing's M2 is a wire along its track from the VIA12 to one side, or about its
# middle (side 0), as long as the layer's minimum area needs.
proc wire_ends {x side} {
  global stub m2_length m2_width
  if {$side == 0} {
    set span [expr {$m2_length - $m2_width}]
    return [list [expr {$x - $span / 2}] [expr {$x + $span - $span / 2}]]
  }
  return [lsort -integer [list $x [expr {$x + $side * $stub}]]]
}
proc m2_box {x y side} {
  global enclosure m2_width
  lassign [dict get $enclosure M2] left bottom right top
  lassign [wire_ends $x $side] low high
  return [list [expr {min($x + $left, $low - $m2_width / 2)}] [expr {$y + $bottom}] \
    [expr {max($x + $right, $high + $m2_width / 2)}] [expr {$y + $top}]]
}
proc cut_box {x y} {
  global enclosure
  lassign [dict get $enclosure V1] left bottom right top
  return [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
}
proc gaps {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other ox1 oy1 ox2 oy2
  return [list [expr {max($ox1 - $x2, $x1 - $ox2)}] [expr {max($oy1 - $y2, $y1 - $oy2)}]]
}

# spacing, end-to-end and corner spacing to other M2, cut spacing to other V1
proc clear {x y side owner} {
  global m2_spacing end_to_end corner_spacing cut_spacing
  set box [m2_box $x $y $side]
  foreach other [bucket_near M2 $box $end_to_end] {
    if {[lindex $other 4] eq $owner} {
      continue
    }
    lassign [gaps $box $other] dx dy
    if {$dy < 0 && $dx < $end_to_end || $dy < $m2_spacing && $dx < $m2_spacing
        || $dy < $corner_spacing && $dx >= 0 && $dx < $corner_spacing} {
      return 0
    }
  }
  set cut [cut_box $x $y]
  foreach other [bucket_near V1 $cut $cut_spacing] {
    lassign [gaps $cut $other] dx dy
    if {[lindex $other 4] ne $owner && $dx < $cut_spacing && $dy < $cut_spacing} {
      return 0
    }
  }
  return 1
}

proc bucket_remove {kind box owner} {
  global buckets bucket_x bucket_y
  lassign $box x1 y1 x2 y2
  for {set column [expr {$x1 / $bucket_x}]} {$column <= $x2 / $bucket_x} {incr column} {
    for {set row [expr {$y1 / $bucket_y}]} {$row <= $y2 / $bucket_y} {incr row} {
      set key $kind,$column,$row
      if {[dict exists $buckets $key]} {
        dict set buckets $key [lsearch -all -inline -not -index 4 -exact [dict get $buckets $key] $owner]
      }
    }
  }
}

# the router's way of writing a landing: the VIA12 on its own path, then the M2
proc add_landing {iterm x y side} {
  global m1 m2 via12 landings
  set net [$iterm getNet]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m1 ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via12
  $encoder newPath $m2 ROUTED
  lassign [wire_ends $x $side] low high
  $encoder addPoint $low $y
  $encoder addPoint $high $y
  $encoder end
  bucket_add M2 [m2_box $x $y $side] [$net getName]
  bucket_add V1 [cut_box $x $y] [$net getName]
  dict set landings $iterm [list $x $y $side]
}
proc remove_landing {iterm} {
  global landings
  lassign [dict get $landings $iterm] x y side
  set net [$iterm getNet]
  odb::dbWire_destroy [$net getWire]
  bucket_remove M2 [m2_box $x $y $side] [$net getName]
  bucket_remove V1 [cut_box $x $y] [$net getName]
  dict unset landings $iterm
}

proc place_landing {iterm} {
  global choices tried
  if {![dict exists $choices $iterm]} {
    dict set choices $iterm [candidates $iterm]
  }
  set owner [[$iterm getNet] getName]
  foreach point [dict get $choices $iterm] {
    lassign $point x y
    foreach side {0 1 -1} {
      if {[dict exists $tried $iterm] && [list $x $y $side] in [dict get $tried $iterm]} {
        continue
      }
      dict lappend tried $iterm [list $x $y $side]
      if {[clear $x $y $side $owner]} {
        add_landing $iterm $x $y $side
        return 1
      }
    }
  }
  return 0
}

# The router's checker judges the landings in tiles of 20 um, each as small as its landings
# allow, since one check of the whole lane took over 20 GB. A landing with a marker of its own
# goes, and its pin tries its next point.
proc check_landings {iterms} {
  global landings reports dbu tried
  set tile [expr {20 * $dbu}]
  set tiles [dict create]
  set owners [dict create]
  foreach iterm $iterms {
    lassign [dict get $landings $iterm] x y side
    dict lappend tiles [expr {$x / $tile}],[expr {$y / $tile}] [m2_box $x $y $side]
    dict set owners [[$iterm getNet] getName] $iterm
  }
  set rejected {}
  set markers 0
  dict for {key boxes} $tiles {
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set output $reports/landings_check.rpt
    file delete -force $output
    drt::check_drc -box [list [expr {$x1 - $dbu}] [expr {$y1 - $dbu}] [expr {$x2 + $dbu}] [expr {$y2 + $dbu}]] \
      -output_file $output
    if {![file exists $output]} {
      continue
    }
    set channel [open $output]
    set text [read $channel]
    close $channel
    foreach {match rule sources layer} [regexp -all -inline \
        {violation type: ([^\n]*)\s+srcs: ([^\n]*)\s+(?:comment:[^\n]*\s+)?bbox = [^\n]* on Layer (\S+)} $text] {
      foreach source $sources {
        set name [string map {\\ {}} [regsub {^net:} $source {}]]
        if {[dict exists $owners $name]} {
          set iterm [dict get $owners $name]
          lassign [dict get $landings $iterm] x y side
          landing_line "marker [string trim $rule] on $layer at $x $y, sources [string map {\\ {}} [join $sources { }]]"
          lappend rejected $iterm
          # a marker below M2 bars the point, whichever way its M2 runs
          if {$layer ne "M2"} {
            foreach other {0 1 -1} {
              dict lappend tried $iterm [list $x $y $other]
            }
          }
          incr markers
        }
      }
    }
  }
  return [list $markers [lsort -unique $rejected]]
}

set landings [dict create]
set choices [dict create]
set tried [dict create]
set pending $targets
for {set round 1} {$round <= 4 && [llength $pending] > 0} {incr round} {
  set placed {}
  foreach iterm $pending {
    if {[place_landing $iterm]} {
      lappend placed $iterm
    }
  }
  log_elapsed place_$round
  lassign [check_landings $placed] markers rejected
  foreach iterm $rejected {
    remove_landing $iterm
  }
  landing_line "round $round: [llength $placed] of [llength $pending] pins landed, $markers markers of the router's\
    checker on [llength $rejected] of them"
  log_elapsed check_$round
  set pending $rejected
}

# a pin left without a landing keeps its state in A
set missed {}
foreach iterm $targets {
  if {![dict exists $landings $iterm]} {
    set net [$iterm getNet]
    lappend missed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$net in $created} {
      set inst [$iterm getInst]
      set touch [$inst isDoNotTouch]
      hold [list $inst $net] 0
      $iterm disconnect
      odb::dbNet_destroy $net
      hold [list $inst] $touch
    }
  }
}
set spare_landed 0
foreach iterm [dict keys $landings] {
  if {[regexp {^spare_\d+_} [[$iterm getInst] getName]]} {
    incr spare_landed
  }
}
landing_line "[dict size $landings] landings, $spare_landed of them on spare cells; [llength $missed] pins without one,\
  listed in $report"
set channel [open $report a]
foreach pin $missed {
  puts $channel "no landing: $pin"
}
close $channel
log_elapsed landings
