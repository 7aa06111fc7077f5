# Top settings

set design echo_canceller
set partitions {pair_slice far_echo}
set macro_masters {}

# Cell libraries
set threshold_flavors {R L SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*}

# Floorplan: a 2.5:1 outline less a square keep-out at the south-east corner for the PLL
set aspect_ratio 2.5
set keep_out_share 0.12
set channel_width 12.0
set min_channel_width 6.0
set edge_margin 6.0
set keep_out_gap 2.16
set core_margin 1.08
set macro_halo {1.08 1.08}
set meter_region_width 43.2
set meter_region_height 43.2
set pin_layers {M4 M5}

# Taps and fill
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Supply on M6 and M7, with M5 straps for the top's own cells between the partitions. M7
# straps of each net stand 4 um apart, and the chip's grid feeds each of them every 25 um.
# The M6 straps are placed clear of the centre straps (see the power grid).
set supply_style top
set supply_strap {
  M5 {width 0.216 spacing 0.216 pitch 10.8 offset 2.7}
  M6 {width 0.544 spacing 0.544 pitch 5.4 offset 2.02}
  M7 {width 0.544 spacing 1.456 pitch 4.0 offset 6.0}
}
set centre_strap_gap 0.3

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
# Repair setup on the extracted wires of the routed layout
set routed_setup_repair 1

# Scan chains: scan-in port, scan-out port, clock
set scan_chains {
  {scan_in[10] scan_out[10] core_clk}
  {scan_in[11] scan_out[11] ring_clk}
}
set scan_exclude {*_sync.stage_*}

# Spare cells: one group in each grid cell that is at least a quarter free row. The top's
# logic stands between the slices and the keep-out, so its pitch is twice the partitions'.
set spare_pitch 52

# Placement
set placement_density 0.6

# Power: the workload trace's scope of this level, and the share of area that 1% of power is worth
set power_trace_scope port_trace/bench/dut
set power_price 1
