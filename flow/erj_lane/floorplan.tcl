source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/pins.tcl
source flow/lib/grid.tcl
source flow/erj_lane/setup.tcl
set_thread_count $::env(NUM_THREADS)

read_views $corner
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc_strict [sdc_file]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [site_size] site_width row_height

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
set cell_area [area_with_scan]

# two columns of four RAMs, logic between them, bands north and south
set ram_master [$db findMaster fakeram7_64x256]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set band [expr {ceil($band_height / 0.048) * 0.048}]
set core_height [expr {ceil((4 * $ram_height + 2 * $band) / $row_height) * $row_height}]
set core_width [expr {$cell_area * $placed_growth / $utilization / ($core_height - 2 * $row_height)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
puts [format "floorplan: cells and RAMs %.0f um2, core %.3f x %.3f um, centre column %.1f um" \
  $cell_area $core_width $core_height [expr {$core_width - 2 * $ram_width}]]
# rows start one row inside the die so that the outer rails keep their vias
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 $row_height $core_width [expr {$core_height - $row_height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# cell buffer west with pins east, reorder store east with pins west
set west [lsearch -all -inline $rams $cell_buffer_rams]
set east [lsearch -all -inline $rams $store_rams]
if {[llength $west] != 4 || [llength $east] != 4} {
  error "expected four cell buffer and four store RAMs, found [llength $west] and [llength $east]"
}
# Stacked RAMs stand apart, since a RAM's first pin lies one M4 track above
# its edge, beside the obstruction of the RAM below. The gaps come out of the
# south band, so the core keeps its height.
set stack_base [expr {$band - 3 * $ram_gap}]
foreach ram $west row {0 1 2 3} {
  place_macro -macro_name $ram -location [list 0 [expr {$stack_base + $row * ($ram_height + $ram_gap)}]] -orientation MY
}
foreach ram $east row {0 1 2 3} {
  place_macro -macro_name $ram -location [list [expr {$core_width - $ram_width}] \
    [expr {$stack_base + $row * ($ram_height + $ram_gap)}]] -orientation R0
}
set stack_top [expr {$stack_base + 4 * $ram_height + 3 * $ram_gap}]
foreach ram $rams {
  [$block findInst $ram] setPlacementStatus FIRM
}

cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# rows stay out of a box, cut back from the west or east side of the core
proc trim_rows {x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [list [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]] x_low y_low x_high y_high
  set trimmed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high} {
      continue
    }
    set step [$row getSpacing]
    set first 0
    set last [$row getSiteCount]
    if {[$box xMin] >= $x_low} {
      set first [expr {int(ceil(double($x_high - [$box xMin]) / $step))}]
    } elseif {[$box xMax] <= $x_high} {
      set last [expr {int(floor(double($x_low - [$box xMin]) / $step))}]
    } else {
      error "row [$row getName] runs through the box on both sides"
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin_x [expr {[$box xMin] + $first * $step}]
    set origin_y [$box yMin]
    odb::dbRow_destroy $row
    if {$last > $first} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL [expr {$last - $first}] $step
    }
    incr trimmed
  }
  return $trimmed
}

# Each RAM column's pin edge gets an escape region without rows, wide enough
# that every pin of the longest run on adjacent M4 tracks can turn onto an M3
# or M5 track of its own. backend-8 left 51 route violations along the west
# column's pins, beside cells placed 2 um from them.
set tech [ord::get_db_tech]
set pins_on_edge {}
foreach mterm [$ram_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        lappend pins_on_edge [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set m4_pitch [[$tech findLayer M4] getPitch]
set longest_run 1
set run 1
set previous ""
foreach y [lsort -integer -unique $pins_on_edge] {
  if {$previous ne "" && $y - $previous == $m4_pitch} {
    incr run
  } else {
    set run 1
  }
  set longest_run [expr {max($longest_run, $run)}]
  set previous $y
}
set vertical_tracks_per_um [expr {$dbu / double([[$tech findLayer M3] getPitch]) + $dbu / double([[$tech findLayer M5] getPitch])}]
set escape [expr {max($macro_row_halo, ceil($longest_run / $vertical_tracks_per_um / $site_width) * $site_width)}]
trim_rows 0 [expr {$stack_base - $macro_row_halo}] [expr {$ram_width + $escape}] [expr {$stack_top + $macro_row_halo}]
trim_rows [expr {$core_width - $ram_width - $escape}] [expr {$stack_base - $macro_row_halo}] $core_width \
  [expr {$stack_top + $macro_row_halo}]
puts [format "floorplan: %d RAM pins, longest run %d tracks, escape region %.2f um" \
  [llength $pins_on_edge] $longest_run $escape]

# No rows above either column: the bands there carry the north pins' wires to
# the centre. With cells above the west column, its north-west corner
# overflowed at global route (1,834 overflows, nearly all within 40 um of it),
# and with cells above the east column the north-east corner (3,387 congested
# cells, backend-9).
set cut [trim_rows 0 $stack_top [expr {$ram_width + $escape}] $core_height]
incr cut [trim_rows [expr {$core_width - $ram_width - $escape}] $stack_top $core_width $core_height]
puts "floorplan: $cut rows cut back above the RAM columns"
if {$cut == 0} {
  error "floorplan: no row above the RAM columns to cut"
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# supply grid, RAMs joined by their M4 rails
partition_grid
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid rams -layers {M4 M5}
pdngen

# pins spread evenly over the free tracks between low and high, in order
proc spread_edge_pins {pins edge layer_name low high} {
  set dbu [[ord::get_db_block] getDefUnits]
  set tracks [free_tracks $layer_name $low $high [edge_position $edge]]
  set count [llength $pins]
  if {$count > [llength $tracks]} {
    error "$count pins for [llength $tracks] free $layer_name tracks on the $edge edge"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set across [edge_position $edge]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {double([lindex $tracks [expr {int(($index + 0.5) * $step)}]]) / $dbu}]
    place_pin_at [lindex $pins $index] $layer_name $along $across 1
  }
}

# Pins: headers, control, status and test south, over the centre column.
# Payload, fetch, stream and credit north over the whole edge, the west-bound
# group west of the middle and the east-bound group east of it. The payload
# spreads over the west column too, since its input budget leaves room for
# the wire down to the centre, and fetch, whose output budget leaves the lane
# 133 ps, lies next to the middle. In the centre column alone the top had 1.3
# M7 tracks a pin (backend-8: 33,400 overflows on the top's north and south
# edges).
set centre_low [expr {$ram_width + $macro_row_halo}]
set centre_high [expr {$core_width - $ram_width - $macro_row_halo}]
spread_edge_pins [ports_in_order {
  header_data header_valid header_ready header_last header_tag header_length header_drop header_pointer
  header_payload_length head_tag header_ahead enable credit_limit status_enabled status_occupancy status_cell_level
  status_packets status_dropped_headers status_dropped_cells spare_in spare_out skip_select
  scan_en test_mode scan_in scan_out reset clk
}] south $pin_layer $centre_low $centre_high
set middle [expr {$core_width / 2}]
spread_edge_pins [ports_in_order {payload_valid payload_data fetch_valid fetch_pointer}] north $pin_layer \
  $north_pin_margin [expr {$middle - $north_group_gap / 2}]
spread_edge_pins [ports_in_order {stream_valid stream_first stream_last stream_empty stream_data credit_return}] \
  north $pin_layer [expr {$middle + $north_group_gap / 2}] [expr {$core_width - $north_pin_margin}]

source flow/scan_swap.tcl
global_connect
check_design $unchecked_endpoints

report_design_area
write_db $build_dir/2_floorplan.odb
