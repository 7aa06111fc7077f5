# Top clock trees

# Both trees start at their ports: core_clk beside the keep-out, ring_clk on the west edge.
# The tree builder balances the core tree against the insertion delay that each
# partition's timing view gives for its core_clk pin (max_clock_tree_path, about 0.25 ns
# at the slow corner), so the top's own registers are clocked as late as the partitions'.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# Skew bound, within the 30 ps that port registers may stand off the mean arrival
set clock_max_skew 25

# Leaf slew aim at the slow corner, which leaves the typical corner under the 60 ps limit on
# clock pins: the library's own aim of 37.5 ps needs two leaves where one serves
set clock_max_slew 55

# No memories at the top: every clock pin stays on the tree
set macro_clock_pins {}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_levels_up 2

# Repair margins, as in the partitions
set setup_margin 10
set hold_margin 10
# Hold on global routes read 9 ps better than on the extracted wires in the trials of release 1.1
set route_hold_extra 12
