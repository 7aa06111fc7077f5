# Far echo settings

set design far_echo
set partitions {}
set macro_masters {fakeregfile_64x64 fakeram7_256x32}

# Cell libraries
set threshold_flavors {R L SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*}

# Floorplan
set target_utilization 0.53
# Cell area of the routed layout over the netlist's: 1.11 to 1.14 in the trials of release 1.1
set layout_growth 1.12
# The partition stands above the keep-out: the top's die height of 211.68 um less the
# 115.95 um keep-out, a 7.2 um channel and a 7 um edge margin leaves 81.5 um, less 1.08 um
# core margins, which is 294 rows of 0.27 um at most
set core_height 79.38
# Channel between the pin edges of a macro pair: at 7 um the 650 nets of a pair's
# registers could not leave it (490 tracks), at 10.8 um global routing has room
set macro_channel_width 10.8
set channel_mouth 8.0
set core_margin 1.08
set macro_halo {0.54 0.54}
set pin_layers {M4 M5}

# Taps and fill
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Supply straps on M5 are the partition's supply pins
set supply_style partition
set supply_strap {width 0.216 spacing 0.216 pitch 5.4 offset 1.35}

# Routing
set signal_layers {M2 M5}
set clock_layers {M4 M5}
# Repair setup on the extracted wires of the routed layout
set routed_setup_repair 1

# Scan chains: scan-in port, scan-out port, clock
set scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
}
set scan_exclude {}

# Spare cells: a leg of 36 um from an x1 gate adds 45 ps at SS, and macros stretch the
# farthest distance to about 1.3 pitches
set spare_pitch 26

# Placement
set placement_density 0.62

# Power: the workload trace's scope of this level, and the share of area that 1% of power is worth
set power_trace_scope port_trace/bench/dut/u_far_echo
set power_price 1
