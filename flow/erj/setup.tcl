set design erj
set build_dir build/erj

# views: partitions by their abstracts and timing models
set partitions {erj_lane erj_intake}
# the partitions' views with their M5 obstruction cut back to a band along
# the edges; the floorplan closes the rest of their M5 with routing blockages
set extra_lefs [lmap partition $partitions {string cat build/erj/partitions/$partition.lef}]
set partition_obstruction_band 0.5
set extra_libs [dict create]
foreach corner_name {SS TT FF} {
  dict set extra_libs $corner_name [lmap partition $partitions {string cat build/$partition/views/${partition}_$corner_name.lib}]
}

# synthesis
set clock_period_ps 943
# the partitions' RTL is parsed, though not built, and names the kit RAM
set synth_macro_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib]
set synth_blackboxes $partitions

# floorplan
set west_strap_keepout 20.0
set partition_row_halo 1.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
# the partitions' scan outputs have no timing arc until the chains are
# stitched, so the top's scan outputs stay unconstrained until then
set unchecked_endpoints [list {scan_out\[*\]}]
set corner SS
# at 0.55 the global placer diverges once the edge pins are spread (the
# overflow climbs back to 0.6 from iteration 270 and the wirelength grows
# fourfold), at 0.6 it converges
set place_density 0.6
set max_fanout 24
set setup_margin 0
set repair_tns_percent 100
# repair buffers that land over a partition move out to the nearest channel,
# up to half a lane away (microns)
set max_displacement {100 100}
# the top's long wires run over the partitions, where only M6 and M7 are
# free, so placement estimates take the RC of those layers from the
# repeater hook on, at about 0.4 times the kit's mean resistance
set long_wire_layers {M6 M7}
# top repeaters stand in the channels and are planned about 190 um apart;
# no net may run more than 250 um unbuffered, and a BUFx12f span of at most
# 220 um leaves room for detours at global route
set max_unbuffered_um 250
set repeater_cell BUFx12f_ASAP7_75t_L
set repeater_spacing 190
set repeater_reach 220
# a lane's stream output and a span into a partition's 22 fF input stay
# well under 320 ps of slew at 200 um on M6 and M7, so partition pins get
# repeaters beyond that
set partition_reach 200
# repeaters keep out of channels under 8 um that run east-west unless no
# other channel is within 100 um more, since the bus hops there would run
# along the channel's few tracks instead of over the partitions
set narrow_gap 8.0
set strip_penalty_um 100.0
set chain_spread_um 40.0
set port_buffer_reach 60
set load_group_radius 40
set channel_inset 2.5
# repeaters fill a bin's rows to 60% at most and look up to 30 um for room
set bin_size 10.0
set bin_fill 0.6
set site_search 30.0
set hook_displacement {150 150}

# scan: the top's own chains per clock domain on scan_in and scan_out bits,
# first to last, and the partitions' bits as instance, first bit and count
set scan_chains {clk {68 71} hclk {72 73}}
set scan_partitions {u_lane0 0 12 u_lane1 12 12 u_lane2 24 12 u_lane3 36 12 u_intake 48 20}
