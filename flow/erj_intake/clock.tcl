# clock tree settings for the intake
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set detached_clock_pins {}
set hold_margin_ps 10

# hold repair may add this share of the cell count in buffers; the intake's
# first tree left 5,676 hold misses at SS, 4,213 of them on short paths between
# flops whose clocks differ by up to 55 ps, and stopped at 40% still 43.7 ps short
set hold_buffer_percent 60

# further options of the tree builder
set clock_tree_options {}
