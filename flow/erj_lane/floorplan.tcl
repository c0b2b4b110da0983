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
set core_width [expr {$cell_area / $utilization / ($core_height - 2 * $row_height)}]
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
foreach ram $west row {0 1 2 3} {
  place_macro -macro_name $ram -location [list 0 [expr {$band + $row * $ram_height}]] -orientation MY
}
foreach ram $east row {0 1 2 3} {
  place_macro -macro_name $ram -location [list [expr {$core_width - $ram_width}] [expr {$band + $row * $ram_height}]] \
    -orientation R0
}
foreach ram $rams {
  [$block findInst $ram] setPlacementStatus FIRM
}

cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# No rows above the west column: the top cell buffer RAM's pins fill every M4 track of its east
# edge, and with cells in the band above it the north-west corner overflowed at global route
# (1,834 overflows, nearly all within 40 um of that corner).
set keep_out_x [expr {round(($ram_width + $macro_row_halo) * $dbu)}]
set keep_out_y [expr {round(($band + 4 * $ram_height) * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $keep_out_y || [$box xMin] >= $keep_out_x} {
    continue
  }
  set site_master [$row getSite]
  set step [$row getSpacing]
  set first [expr {int(ceil(double($keep_out_x - [$box xMin]) / $step))}]
  set sites [expr {[$row getSiteCount] - $first}]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_y [$box yMin]
  set origin_x [expr {[$box xMin] + $first * $step}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_master $origin_x $origin_y $orient HORIZONTAL $sites $step
  }
  incr cut
}
puts "floorplan: $cut rows cut back to [expr {$keep_out_x / double($dbu)}] um above the west column"
if {$cut == 0} {
  error "floorplan: no row above the west column to cut"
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

# pins: headers, control, status and test south, payload, fetch, stream and
# credit north, spread over the centre column. Packed on consecutive tracks,
# the north edge's 1,056 pins took 54 um, from which the top's wires over the
# lane could not all leave on M7. The north pins stop 15 um short of the
# east column: spread to it, the stream pins beside the store RAMs' pins
# overflowed the lane's north-east corner by about 3,000 at global route.
set centre_low [expr {$ram_width + $macro_row_halo}]
set centre_high [expr {$core_width - $ram_width - $macro_row_halo}]
set north_pin_setback 15.0
spread_edge_pins [ports_in_order {
  header_data header_valid header_ready header_last header_tag header_length header_drop header_pointer
  header_payload_length head_tag enable credit_limit status_enabled status_occupancy status_cell_level
  status_packets status_dropped_headers status_dropped_cells spare_in spare_out skip_select
  scan_en test_mode scan_in scan_out reset clk
}] south $pin_layer $centre_low $centre_high
spread_edge_pins [ports_in_order {
  fetch_valid fetch_pointer payload_valid payload_data
  stream_valid stream_first stream_last stream_empty stream_data credit_return
}] north $pin_layer $centre_low [expr {$centre_high - $north_pin_setback}]

source flow/scan_swap.tcl
global_connect
check_design $unchecked_endpoints

report_design_area
write_db $build_dir/2_floorplan.odb
