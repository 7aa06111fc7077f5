# Far echo clock tree

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# Skew bound, within the 30 ps that port registers may stand off the mean arrival
set clock_max_skew 25

# Leaf slew aim at the slow corner, which leaves the typical corner under the 60 ps limit on
# clock pins: the library's own aim of 37.5 ps needs two leaves where one serves
set clock_max_slew 55

# Memory clock pins, kept off the tree builder and hung on the register tree after it,
# through a buffer of their own two levels above the leaves
set macro_clock_pins {rclk wclk clk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_levels_up 2

# Repair margins: hold keeps 10 ps for the flat timing of the top
set setup_margin 10
set hold_margin 10
# Hold on global routes read 4 to 5 ps better than on the extracted wires in the trials of release 1.1
set route_hold_extra 4
