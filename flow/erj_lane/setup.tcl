set design erj_lane
set build_dir build/erj_lane

# views
set extra_lefs [list $platform_dir/lef/fakeram7_64x256.lef]
set ram_lib $platform_dir/lib/NLDM/fakeram7_64x256.lib
set extra_libs [dict create SS $ram_lib TT $ram_lib FF $ram_lib]

# synthesis
set clock_period_ps 943
set synth_macro_libs [list $ram_lib]
set synth_blackboxes {}

# floorplan
set utilization 0.52
# placed content over synthesized: spares, port buffers and repair buffers
# took the lane from 52.0% to 53.8% at placement (backend-8)
set placed_growth 1.035
set ram_gap 0.24
set north_pin_margin 1.0
set north_group_gap 2.0
set band_height 15.0
set macro_row_halo 2.0
set pin_layer M5
set cell_buffer_rams u_cell_buffer.*
set store_rams u_store.*

# routing: M1 stays free for revision B
set signal_layers M2-M5
set clock_layers M4-M5

# placement
set unchecked_endpoints {}
set corner SS
set place_density 0.62
set max_fanout 24
set setup_margin 0
set repair_tns_percent 100
set max_displacement {27 27}
# the fetch request's output budget leaves the lane 133 ps from its mean
# clock to the pin, where its registers' clock-to-output and the output
# buffer take about 110 ps: on a wire from the fetch engine the pins missed
# by 68.6 ps at SS (clock-balance). The payload's valid bit has 168 ps from
# the pin to its register, which stood far inside (-30.4 ps at global route
# in run backend-11). Their registers stand at their pins.
set pinned_ports {fetch_valid fetch_pointer payload_valid}
set pinned_register_inset_rows 2

# The head-advance loop, from the flops that decide an advance and revision B's select. Repair
# sees it as a bound 50 ps inside the period, because it lost 105 ps from placement to global
# route, where it missed by 24 ps; the clock uncertainty still applies.
set reserved_startpoints {
  u_head.head_valid* u_head.head_drop* u_head.cells_positive* u_head.cells_nonnegative*
  u_head.word_last* u_head.word_header* u_head.word_need_cell* u_head.word_needs_arrived_cell*
  u_credit.credit_ok* u_splicer.parked* u_head.next_valid* {u_head.next_descriptor[24]*}
}
set reserved_delay_ps 893

# scan: chains per clock domain on scan_in and scan_out bits, first to last
set scan_chains {clk {0 11}}
