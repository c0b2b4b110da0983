source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/pins.tcl
source flow/lib/outline.tcl
source flow/erj/setup.tcl
set_thread_count $::env(NUM_THREADS)

read_views $corner
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc_strict [sdc_file]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [site_size] site_width row_height

# outline from the lanes
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size erj_lane] lane_width lane_height
lassign [master_size erj_intake] intake_width intake_height
set outline [top_outline $lane_width $lane_height $row_height]
dict with outline {}
puts [format "floorplan: die %.3f x %.3f um, middle row %.2f um, intake %.2f x %.2f um" $die_width $die_height \
  $middle_height $intake_width $intake_height]
if {$intake_height > $middle_height || $west_column + $intake_width + $outline_channel > $die_width - $outline_east_channel} {
  error "the intake does not fit the middle row"
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# partitions: lanes north in R0 and south in MX so that their south edges face
# the middle row, the intake west in the middle row
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $partitions} {
    continue
  }
  set name [$inst getName]
  if {$master eq "erj_intake"} {
    place_macro -macro_name $name -location [list $west_column $middle_row] -orientation R0
  } else {
    regexp {u_lane([0-3])$} $name -> lane
    set x [expr {$lane % 2 == 0 ? $west_column : $east_column}]
    set y [expr {$lane < 2 ? $north_row : $south_row}]
    set orientation [expr {$lane < 2 ? "R0" : "MX"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}

cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $partition_row_halo -halo_width_y $partition_row_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# supply grid: rails and M5 straps for the top's cells, M6 and M7 straps
# over the partitions' M5 straps, M8 and M9 straps as supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
# wide M8 and M9 shapes need 1 um between them. No signal uses M8 or M9, so
# their straps stand twice as dense as at first (backend-8: VSS dropped 1.87%
# at lane 2 against the top's 1.5%)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays put their cuts 34 nm apart, where the rules want 45
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}
pdngen

# west pins use M6 tracks near the edge, so the M6 straps are cut back from
# it, with the vias that joined them; the stacked vias from the rails to M7
# keep the west channel's cells on the grid
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
proc via_centre {box} {
  return "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]"
}
set keepout [expr {round($west_strap_keepout * $dbu)}]
set m6_layer [[ord::get_db_tech] findLayer M6]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set stacks {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box xMin] < $keepout && [via_layers $box] eq {M4 M5}} {
        dict set stacks [via_centre $box] 1
      }
    }
    set cut {}
    foreach box [$swire getWires] {
      if {[$box xMin] >= $keepout} {
        continue
      }
      if {[$box isVia]} {
        if {[lsearch [via_layers $box] M6] >= 0 && ![dict exists $stacks [via_centre $box]]} {
          lappend cut $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        lappend cut $box
      }
    }
    foreach box $cut {
      if {![$box isVia] && [$box xMax] > $keepout} {
        odb::dbSBox_create $swire [$box getTechLayer] $keepout [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]
      }
      odb::dbSBox_destroy $box
    }
  }
}

# The intake's area pins are reached from M6 by a via onto each pin, so the
# M6 straps are cut back over each row of them. The first row lay under a
# strap once the middle row grew to 97.5 um, and the detailed route left
# 1,071 violations there (backend-9).
set area_pin_clearance [expr {round(1.0 * $dbu)}]
set area_pin_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  set outline [$inst getBBox]
  set inside [expr {round(1.0 * $dbu)}]
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[$box xMin] - [$outline xMin] < $inside || [$outline xMax] - [$box xMax] < $inside ||
        [$box yMin] - [$outline yMin] < $inside || [$outline yMax] - [$box yMax] < $inside} {
      continue
    }
    dict set area_pin_rows [list [$outline xMin] [$outline xMax] [$box yMin] [$box yMax]] 1
  }
}
set cut_regions {}
foreach row [dict keys $area_pin_rows] {
  lassign $row x_low x_high y_low y_high
  lappend cut_regions [list $x_low [expr {$y_low - $area_pin_clearance}] $x_high [expr {$y_high + $area_pin_clearance}]]
}
set cut_regions [lsort -unique $cut_regions]
proc overlaps {box region} {
  lassign $region x_low y_low x_high y_high
  return [expr {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high}]
}
set cut_straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      foreach region $cut_regions {
        if {![overlaps $box $region]} {
          continue
        }
        if {[$box isVia]} {
          if {[lsearch [via_layers $box] M6] >= 0} {
            odb::dbSBox_destroy $box
          }
        } elseif {[[$box getTechLayer] getName] eq "M6"} {
          lassign $region x_low y_low x_high y_high
          if {[$box xMin] < $x_low} {
            odb::dbSBox_create $swire $m6_layer [$box xMin] [$box yMin] $x_low [$box yMax] [$box getWireShapeType]
          }
          if {[$box xMax] > $x_high} {
            odb::dbSBox_create $swire $m6_layer $x_high [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]
          }
          odb::dbSBox_destroy $box
          incr cut_straps
        }
        break
      }
    }
  }
}
puts "floorplan: [llength $cut_regions] rows of area pins, $cut_straps M6 straps cut back over them"

# A net rises from its area pin's M6 track to M7 right above the pin. Under
# a pair of M7 straps it cannot, and its M6 runs along the row to the pair's
# edge: 52 M6 shorts between neighbouring area pins' nets, each under a pair
# or within 0.21 um of one (backend-14). The M7 straps are cut back over each
# row too, with their vias there; routed alone from backend-14's global
# route, the area pins' nets then left 5 violations after four passes where
# they left 94, 28 of them M6 shorts (backend-14).
set m7_layer [[ord::get_db_tech] findLayer M7]
set cut_m7 0
set m7_pieces {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set crossed {}
      foreach region $cut_regions {
        if {[overlaps $box $region]} {
          lappend crossed $region
        }
      }
      if {![llength $crossed]} {
        continue
      }
      if {[$box isVia]} {
        if {[lsearch [via_layers $box] M7] >= 0} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      # an upright strap crosses every row: keep the pieces between them
      set low [$box yMin]
      foreach region [lsort -integer -index 1 $crossed] {
        lassign $region x_low y_low x_high y_high
        if {$y_low > $low} {
          lappend m7_pieces [list $swire [odb::dbSBox_create $swire $m7_layer [$box xMin] $low [$box xMax] $y_low \
            [$box getWireShapeType]]]
        }
        set low [expr {max($low, $y_high)}]
      }
      if {[$box yMax] > $low} {
        lappend m7_pieces [list $swire [odb::dbSBox_create $swire $m7_layer [$box xMin] $low [$box xMax] [$box yMax] \
          [$box getWireShapeType]]]
      }
      odb::dbSBox_destroy $box
      incr cut_m7
    }
  }
}
# a piece between two rows that no via joins to M6 or M8 goes too
set floating 0
foreach piece $m7_pieces {
  lassign $piece swire piece_box
  set joined 0
  foreach box [$swire getWires] {
    if {[$box isVia] && [lsearch [via_layers $box] M7] >= 0 && [$box xMax] > [$piece_box xMin] &&
        [$box xMin] < [$piece_box xMax] && [$box yMax] > [$piece_box yMin] && [$box yMin] < [$piece_box yMax]} {
      set joined 1
      break
    }
  }
  if {!$joined} {
    odb::dbSBox_destroy $piece_box
    incr floating
  }
}
puts "floorplan: $cut_m7 M7 straps cut back over the rows of area pins, $floating pieces without a via removed"

# M5 over the partitions, closed by blockages that overlap the band the
# views keep. The global router halves the tracks of M6 above any block's
# obstruction on M5, to leave room for wide vias into it; the partitions take
# vias only along their edges, and over them the top has M6 and M7 alone.
set inset [expr {round(0.8 * $partition_obstruction_band * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
    [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
}

# An area pin is reached by a VIA56 from an M6 track that crosses it. The
# router's pin access does not see the blockage above, and on a track less
# than half the via's M5 pad from a pin end it left the pad in the blockage:
# 53 M5 shorts on four of the intake's six rows (backend-13). Such a track is
# blocked on M6 along its row, and the other two tracks over each pin remain.
set pad_overhang 0
foreach shape [[[ord::get_db_tech] findVia VIA56] getBoxes] {
  if {[[$shape getTechLayer] getName] eq "M5"} {
    set pad_overhang [$shape yMax]
  }
}
lassign [[$block findTrackGrid $m6_layer] getGridPatternY 0] track_origin track_count track_step
set track_half [expr {[$m6_layer getWidth] / 2}]
set blocked_tracks 0
foreach row [dict keys $area_pin_rows] {
  lassign $row x_low x_high y_low y_high
  set y [expr {$track_origin + int(ceil(double($y_low - $track_origin) / $track_step)) * $track_step}]
  for {} {$y <= $y_high} {incr y $track_step} {
    if {$y - $y_low < $pad_overhang || $y_high - $y < $pad_overhang} {
      odb::dbObstruction_create $block $m6_layer $x_low [expr {$y - $track_half}] $x_high [expr {$y + $track_half}]
      incr blocked_tracks
    }
  }
}
puts "floorplan: $blocked_tracks M6 tracks blocked along rows of area pins"

# the grid also leaves supply pins where its rails and M6 straps meet the die
# edge; only the M8 and M9 straps are the top's supply pins
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    set kept 0
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9}} {
        incr kept
      } else {
        odb::dbBox_destroy $box
      }
    }
    if {$kept == 0} {
      odb::dbBPin_destroy $bpin
    }
  }
}

# edge pins on M6, which reaches the edges over the partitions, spread
# evenly over the whole edge; packed on consecutive tracks, a bus sent all
# its nets through a few microns of the edge channel and along the strips
proc spread_side_pins {edge layer_name pins low high} {
  set across [edge_position $edge]
  set slots [lmap slot [side_slots $edge [list $layer_name] $low $high] {lindex $slot 0}]
  set count [llength $pins]
  if {$count > [llength $slots]} {
    error "[llength $slots] $layer_name slots on the $edge edge for $count pins"
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    place_pin_at [lindex $pins $index] $layer_name $across [lindex $slots [expr {int(($index + 0.5) * $step)}]] 0
  }
}

# west pins in bands by the partition pin their nets enter, north to south:
# the north lanes; the intake's north edge, the north half of its east edge
# and the AHB-Lite block; the intake's west edge; the rest of its east edge
# and its south edge; the south lanes. Only the buses into the intake's west
# edge run east at the intake's height, since its M6 is the only way east
# for its own outputs to lanes 1 and 3.
proc west_band {port} {
  global middle_row intake_height
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$inst isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / [[ord::get_db_block] getDefUnits]}]
    if {[$inst getName] ne "u_intake"} {
      return [list [expr {$y > $middle_row ? 0 : 4}] $y]
    }
    set outline [$inst getBBox]
    set west [expr {[$box xMin] - [$outline xMin]}]
    set east [expr {[$outline xMax] - [$box xMax]}]
    set south [expr {[$box yMin] - [$outline yMin]}]
    set north [expr {[$outline yMax] - [$box yMax]}]
    set nearest [expr {min($west, $east, $south, $north)}]
    if {$nearest == $west} {
      return [list 2 $y]
    } elseif {$nearest == $north || ($nearest == $east && $y > $middle_row + $intake_height / 2)} {
      return [list 1 $y]
    }
    return [list 3 $y]
  }
  return [list 1 $middle_row]
}
set west_pins {}
foreach lane {0 1 2 3} {
  lappend west_pins {*}[ports_in_order [list fetch${lane}_valid fetch${lane}_pointer payload${lane}_valid payload${lane}_data]]
}
foreach pipe {3 2 1 0} {
  lappend west_pins {*}[ports_in_order [lmap field {valid ready last lane tag length drop pointer payload_length data} \
    {string cat header$pipe _$field}]]
}
lappend west_pins {*}[ports_in_order {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata
  ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp}]
set die_top [expr {$die_height - 0.5}]
set bands {}
foreach pin $west_pins {
  dict lappend bands {*}[west_band $pin] $pin
}
set band_edges [list $die_top [expr {$north_row + 0.35 * $lane_height}] [expr {$middle_row + $intake_height}] $middle_row \
  [expr {$south_row + 0.55 * $lane_height}] 0.5]
foreach band {0 1 2 3 4} high [lrange $band_edges 0 end-1] low [lrange $band_edges 1 end] {
  set entries [lsort -real -decreasing -index 0 [lmap {height pin} [dict get $bands $band] {list $height $pin}]]
  set pins [concat {*}[lmap entry $entries {lindex $entry 1}]]
  if {[llength $pins] > 0} {
    spread_side_pins west M6 $pins $low $high
  }
}

# east pins by source lane, each lane over half the height of its lane
set east_spans [list 0 $die_top [expr {$north_row + $lane_height / 2}] 1 [expr {$north_row + $lane_height / 2}] $north_row \
  3 [expr {$south_row + $lane_height}] [expr {$south_row + $lane_height / 2}] 2 [expr {$south_row + $lane_height / 2}] 0.5]
foreach {lane high low} $east_spans {
  spread_side_pins east M6 [ports_in_order [list stream${lane}_valid stream${lane}_first stream${lane}_last \
    stream${lane}_empty stream${lane}_data credit${lane}_return]] $low $high
}

# clocks, resets and test ports east in the middle row, beside the top
# region that holds the clock root and joins the partitions' chains. At the
# south edge they shared the channel between lanes 2 and 3 with the south
# lanes' outer pins, where the top's route overflowed most.
spread_side_pins east M6 [ports_in_order {clk hclk rst_n hresetn scan_en test_mode scan_in scan_out}] \
  [expr {$south_row + $lane_height + 1}] [expr {$north_row - 1}]

# the M6 pads of the west channel's stacks under V5 and V6 differ in shape,
# and the rules read their union as a bent wire, so one rectangle covers
# both. The pins are placed first, since the free tracks count only wires.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set pads {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMin] >= $keepout || [$box getBlockVia] eq "NULL"} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach shape [[$box getBlockVia] getBoxes] {
        if {[[$shape getTechLayer] getName] eq "M6"} {
          dict lappend pads [via_centre $box] [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
    dict for {centre shapes} $pads {
      if {[llength $shapes] < 2} {
        continue
      }
      set xs [concat {*}[lmap shape $shapes {list [lindex $shape 0] [lindex $shape 2]}]]
      set ys [concat {*}[lmap shape $shapes {list [lindex $shape 1] [lindex $shape 3]}]]
      odb::dbSBox_create $swire $m6_layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] STRIPE
    }
  }
}

source flow/scan_swap.tcl
global_connect
check_design $unchecked_endpoints

report_design_area
write_db $build_dir/2_floorplan.odb
