# clock tree settings for the lane
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# the RAMs' clock pins come off the macro tree and hang on the register
# tree, or the RAMs are clocked well ahead of the flops that they feed
set detached_clock_pins {fakeram7_64x256 clk}
set hold_margin_ps 10

# hold repair may add this share of the cell count in buffers
set hold_buffer_percent 40
