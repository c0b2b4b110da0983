# clock tree settings for the lane: SLVT buffers, since every picosecond of
# insertion delay costs hold margin through the 5% derates on the branches
# that two registers do not share (backend-4: 3,270 fewer cells after the
# tree's hold repair than with LVT buffers)
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5

# Clock gates are cloned into groups of at most 12 registers within 40 um
# (half the perimeter), each driving its group directly
set clock_gate_group_size 12
set clock_gate_group_span 40
set clock_gate_master ICGx3_ASAP7_75t_SL

# the RAMs' clock pins come off the macro tree and hang on the register
# tree, or the RAMs are clocked well ahead of the flops that they feed
set detached_clock_pins {fakeram7_64x256 clk}

# hold repair may add this share of the cell count in buffers
set hold_buffer_percent 40

# further options of the tree builder: one tree for registers and gates
# alike, where the builder would give the gates a tree of their own; no dummy
# loads, which the builder adds to balance its branches and which only add
# delay; and leaves of at most 12 registers within 30 um, for the 60 ps clock
# slew at TT
set clock_tree_options {-no_insertion_delay -dont_use_dummy_load -sink_clustering_size 12 -sink_clustering_max_diameter 30}

# ungated registers get a balance buffer below the tree, of the master that
# brings them nearest the gated registers' clock (see flow/cts.tcl); registers
# with a path to an output port are clocked this much earlier, within the
# port registers' 47.2 ps, for the output budgets that assume the early clock
set output_register_lead 25
set ungated_balance_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
