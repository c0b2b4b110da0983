source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(NUM_THREADS)

set out_dir [expr {[info exists ::env(REVB_OUT)] ? $::env(REVB_OUT) : "build/erj_lane_revb"}]
set def_file [expr {[info exists ::env(REVB_DEF)] ? $::env(REVB_DEF) : "$out_dir/6_final.def"}]
suppress_message ODB 227
foreach lef [concat [platform_lefs] $extra_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
log_elapsed start

set dbu [$block getDefUnits]
proc summary_line {text} {
  set channel [open $::out_dir/reports/revb_eco.rpt a]
  puts $channel $text
  close $channel
  puts "revb: $text"
}

# M1 keeps its mask where a VIA12 moves within its pin. Each VIA12 that the splice found new
# or gone must have its M1 inside an M1 shape of a cell's signal pin, a new one on a pin of a
# rerouted net. A gone one on a pin that the change left without a net is reported apart.
set channel [open $out_dir/revb_routed.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $def_file.m1]
set points {}
set renamed {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {[llength $line] == 4} {
    lappend points $line
  } elseif {[llength $line] == 5 && [lindex $line 0] eq "renamed"} {
    lappend renamed $line
  }
}
close $channel
set via [[ord::get_db_tech] findVia VIA12]
set enclosure ""
foreach box [$via getBoxes] {
  if {[[$box getTechLayer] getName] eq "M1"} {
    set enclosure [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$enclosure eq ""} {
  error "revb: VIA12 has no M1 shape"
}
set first_row [lindex [$block getRows] 0]
set row_y [[$first_row getBBox] yMin]
set row_height [[$first_row getSite] getHeight]
set by_row [dict create]
foreach point $points {
  lassign $point side x y
  dict lappend by_row [expr {($y - $row_y) / $row_height}] $point
}

proc inside {box rects} {
  lassign $box x1 y1 x2 y2
  for {set x $x1} {$x < $x2} {incr x} {
    for {set y $y1} {$y < $y2} {incr y} {
      set covered 0
      foreach rect $rects {
        lassign $rect left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        return 0
      }
    }
  }
  return 1
}

set found [dict create]
set orphans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set candidates {}
  for {set row [expr {([$box yMin] - $row_y) / $row_height - 1}]} {$row <= ([$box yMax] - $row_y) / $row_height} {incr row} {
    if {[dict exists $by_row $row]} {
      lappend candidates {*}[dict get $by_row $row]
    }
  }
  foreach point $candidates {
    lassign $point side x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set via_box [list [expr {$x + [lindex $enclosure 0]}] [expr {$y + [lindex $enclosure 1]}] \
      [expr {$x + [lindex $enclosure 2]}] [expr {$y + [lindex $enclosure 3]}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$side eq "new" && ($net eq "NULL" || [$net getName] ni $changed)} {
        continue
      }
      set rects {}
      set touching 0
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        if {[$layer getName] eq "M1"} {
          lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set touching 1
          }
        }
      }
      if {[inside $via_box $rects]} {
        dict set found $point "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {$touching && $side eq "gone" && $net eq "NULL"} {
        dict set orphans $point "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set outside 0
set moved_nets {}
foreach point $points {
  lassign $point side x y net
  if {[dict exists $found $point]} {
    lappend moved_nets $net
  } elseif {[dict exists $orphans $point]} {
    summary_line "M1: the VIA12 at [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] goes\
      with net $net from [dict get $orphans $point], which the change leaves without a net, and its M1 reached beyond the pin"
  } else {
    puts "revb: M1 of a $side VIA12 at $x $y on $net lies outside every signal pin"
    incr outside
  }
}
# A VIA12 in place on another net, such as revision A's landing on a spare output, leaves M1
# as it was, so its nets stay out of the M1 line, whose nets [frozen] excepts.
set landing_nets {}
foreach line $renamed {
  lappend landing_nets [lindex $line 4]
}
set new [llength [lsearch -all -index 0 $points new]]
summary_line "M1: [expr {[llength $points] - $new}] VIA12 gone and $new new, [dict size $found] of them inside\
  a pin's M1, on nets [join [lsort -unique $moved_nets] {, }]"
if {$outside > 0} {
  error "revb: $outside VIA12 change the M1 mask"
}
set channel [open $out_dir/revb_landings.txt]
set taken [split [string trim [read $channel]] "\n"]
close $channel
set reused 0
foreach net $taken {
  if {$net in $landing_nets} {
    incr reused
  }
}
summary_line "landings: $reused of the [llength $taken] landings of revision A that spare outputs left carry their\
  new nets, and [llength $renamed] VIA12 in all stay in place on another net"
log_elapsed first_metal

write_db $out_dir/6_final.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/6_final.v
log_elapsed write
