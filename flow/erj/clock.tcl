# clock tree settings for the top: the root stands in the top region and the
# tree is balanced against each partition's insertion delay from its view
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M7
set detached_clock_pins {}
set hold_margin_ps 10

# hold repair may add this share of the cell count in buffers
set hold_buffer_percent 40
