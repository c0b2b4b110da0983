# clock tree settings for the intake
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set detached_clock_pins {}

# clock gates are cloned into groups of at most 12 registers within 40 um
# (half the perimeter), each driving its group directly, as in the lane
set clock_gate_group_size 12
set clock_gate_group_span 40
set clock_gate_master ICGx3_ASAP7_75t_L

# hold repair may add this share of the cell count in buffers; the intake's
# first tree left 5,676 hold misses at SS, 4,213 of them on short paths between
# flops whose clocks differ by up to 55 ps, and stopped at 40% still 43.7 ps short
set hold_buffer_percent 60

# further options of the tree builder, as in the lane
set clock_tree_options {-no_insertion_delay -dont_use_dummy_load -sink_clustering_size 12 -sink_clustering_max_diameter 30}

# ungated registers get a balance buffer below the tree, of the master that
# brings them nearest the gated registers' clock (see flow/cts.tcl); registers
# with a path to an output port are clocked this much earlier, within the
# port registers' 47.2 ps, for the output budgets that assume the early clock
set output_register_lead 25
set ungated_balance_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
