source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/pins.tcl
source flow/lib/grid.tcl
source flow/lib/outline.tcl
source flow/erj_intake/setup.tcl
set_thread_count $::env(NUM_THREADS)

read_views $corner
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc_strict [sdc_file]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [site_size] site_width row_height

# the middle row of the top's outline, from the lane's size
set channel [open $lane_outline]
lassign [read $channel] lane_width lane_height
close $channel
if {![string is double -strict $lane_height]} {
  error "floorplan: $lane_outline holds no lane width and height"
}
set core_height [dict get [top_outline $lane_width $lane_height $row_height] middle_height]
set core_width [expr {[area_with_scan] * $placed_growth / $utilization / ($core_height - 2 * $row_height)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]
# rows start one row inside the die so that the outer rails keep their vias
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 $row_height $core_width [expr {$core_height - $row_height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
# The header inputs take every M4 track of the west edge. A strap pair 0.3 um from the
# edge left them one M3 track to leave by past its via stacks, and the router shorted
# them to the stacks, so the first pair stands half a pitch in.
partition_grid 2.7
pdngen

# one column a data bit across the width: lane 0 leaves north and lane 2 south
# over their columns, and the headers and lanes 1 and 3 meet the top's M6 and
# M7 through area pins in the columns
set column_width [expr {$core_width / $data_width}]
set column_xs {}
for {set bit 0} {$bit < $data_width} {incr bit} {
  lappend column_xs [expr {($bit + 0.5) * $column_width}]
}
place_pins_near [ports_in_order lane0_data] $column_xs [edge_position north] $pin_layer north
place_pins_near [ports_in_order lane2_data] $column_xs [edge_position south] $pin_layer south
set area_rows {header0_data header1_data header2_data header3_data lane1_data lane3_data}
foreach bus $area_rows row {1 2 3 4 5 6} {
  set y [expr {$core_height * $row / ([llength $area_rows] + 1)}]
  place_pins_near [ports_in_order $bus] $column_xs $y $pin_layer area$row
}

# descriptors and handshakes at the edges: headers west, lanes 0 and 2 near
# the east end of their edges, lanes 1 and 3 and the clock, reset and test
# ports east. Centred on the east end, they took its last track, 18 nm from
# the die edge, which the router could not reach (backend-9).
set lane_fields {valid ready last tag length drop pointer payload_length head_tag header_ahead}
foreach lane {0 2} edge {north south} {
  set pins [ports_in_order [lmap field $lane_fields {string cat lane$lane _$field}]]
  set xs [lrepeat [llength $pins] [expr {$core_width - 3.0}]]
  place_pins_near $pins $xs [edge_position $edge] $pin_layer $edge
}
set header_pins {}
foreach pipe {0 1 2 3} {
  lappend header_pins {*}[ports_in_order [lmap field {valid ready last lane tag length drop pointer payload_length} \
    {string cat header$pipe _$field}]]
}
place_edge_pins $header_pins west $side_pin_layer 0 $core_height $side_pin_stride
set east_pins {}
foreach lane {1 3} {
  lappend east_pins {*}[ports_in_order [lmap field $lane_fields {string cat lane$lane _$field}]]
}
lappend east_pins {*}[ports_in_order {scan_en test_mode scan_in scan_out reset clk}]
place_edge_pins $east_pins east $side_pin_layer 0 $core_height $side_pin_stride

source flow/scan_swap.tcl
global_connect
check_design $unchecked_endpoints

report_design_area
write_db $build_dir/2_floorplan.odb
